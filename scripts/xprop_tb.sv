`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 1000;
  localparam int TAIL_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [511:0] s_llr_tdata = '0;
  logic s_llr_tvalid = 1'b0;
  logic s_llr_tready;
  logic s_llr_tlast = 1'b0;
  logic s_llr_tuser = 1'b0;
  logic [511:0] s_prior_tdata = '0;
  logic s_prior_tvalid = 1'b0;
  logic s_prior_tready;
  logic s_prior_tlast = 1'b0;
  logic [8:0] s_prior_tuser = '0;
  logic [511:0] m_dec_tdata;
  logic m_dec_tvalid;
  logic m_dec_tready = 1'b1;
  logic m_dec_tlast;
  logic [15:0] m_dec_tuser;
  logic [511:0] m_wb_tdata;
  logic m_wb_tvalid;
  logic m_wb_tready = 1'b1;
  logic m_wb_tlast;
  logic [15:0] m_wb_tuser;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  always #0.339084 clk = ~clk;

  kippen_hcb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_llr_tdata    (s_llr_tdata),
    .s_llr_tvalid   (s_llr_tvalid),
    .s_llr_tready   (s_llr_tready),
    .s_llr_tlast    (s_llr_tlast),
    .s_llr_tuser    (s_llr_tuser),
    .s_prior_tdata  (s_prior_tdata),
    .s_prior_tvalid (s_prior_tvalid),
    .s_prior_tready (s_prior_tready),
    .s_prior_tlast  (s_prior_tlast),
    .s_prior_tuser  (s_prior_tuser),
    .m_dec_tdata    (m_dec_tdata),
    .m_dec_tvalid   (m_dec_tvalid),
    .m_dec_tready   (m_dec_tready),
    .m_dec_tlast    (m_dec_tlast),
    .m_dec_tuser    (m_dec_tuser),
    .m_wb_tdata     (m_wb_tdata),
    .m_wb_tvalid    (m_wb_tvalid),
    .m_wb_tready    (m_wb_tready),
    .m_wb_tlast     (m_wb_tlast),
    .m_wb_tuser     (m_wb_tuser),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // every control output, sampled at each falling edge once rst_n has risen
  bit released = 1'b0;
  int cycle = 0;
  int unknown = 0;
  int decoder_beats = 0;
  int writeback_beats = 0;

  always @(negedge clk) begin
    if (released) begin
      cycle++;
      check("s_llr_tready", s_llr_tready);
      check("s_prior_tready", s_prior_tready);
      check("m_dec_tvalid", m_dec_tvalid);
      check("m_dec_tlast", m_dec_tlast);
      check("m_dec_tuser", m_dec_tuser);
      check("m_wb_tvalid", m_wb_tvalid);
      check("m_wb_tlast", m_wb_tlast);
      check("m_wb_tuser", m_wb_tuser);
      if (m_dec_tvalid === 1'b1) decoder_beats++;
      if (m_wb_tvalid === 1'b1) writeback_beats++;
    end
  end

  function automatic void check(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown < 20) $display("XPROP FAIL cycle %0d after reset: %s is %b", cycle, name, value);
      unknown++;
    end
  endfunction

  // one header beat, held until it is taken
  task automatic send_header(logic [3:0] kind, logic [7:0] field, logic [3:0] modulation);
    s_llr_tdata = '0;
    s_llr_tdata[3:0] = kind;
    s_llr_tdata[15:8] = field;
    s_llr_tdata[19:16] = modulation;
    s_llr_tuser = 1'b1;
    s_llr_tlast = 1'b1;
    s_llr_tvalid = 1'b1;
    while (s_llr_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    s_llr_tvalid = 1'b0;
    s_llr_tuser = 1'b0;
    s_llr_tlast = 1'b0;
  endtask

  // Registers start unknown, so the reset alone must bring every control output to a known value.
  // A status read, a rejected codeblock and a second status read then drive both egress streams.
  initial begin
    int waited;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;

    waited = 0;
    while (s_llr_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_llr_tready !== 1'b1) begin
      $error("XPROP FAIL s_llr_tready not high %0d cycles after reset", READY_LIMIT);
    end else begin
      $display("XPROP s_llr_tready high %0d cycles after reset", waited);
      send_header(4'd3, 8'h00, 4'd0);
      send_header(4'd1, 8'h21, 4'd3);
      send_header(4'd3, 8'h03, 4'd0);
    end
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("XPROP %0d beats on m_dec, %0d on m_wb, %0d unknown samples", decoder_beats, writeback_beats,
             unknown);
    if (unknown != 0) begin
      $error("XPROP FAIL control outputs unknown after reset");
    end else if (decoder_beats == 0 || writeback_beats == 0) begin
      $error("XPROP FAIL an egress stream sent nothing, so its outputs were only seen idle");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
