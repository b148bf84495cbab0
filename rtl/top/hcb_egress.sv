module hcb_egress
  import hcb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // drain fifo
  input  logic [$clog2(DRAIN_FIFO_BEATS)+1:0]  write_pointer,
  output logic [$clog2(DRAIN_FIFO_BEATS)-1:0]  dec_index,
  input  logic [BEAT_BITS-1:0]                 dec_data,
  input  logic [USER_PRIOR_ERROR_BIT:0]        dec_user,
  input  logic                                 dec_last,
  output logic [$clog2(DRAIN_FIFO_BEATS)-1:0]  wb_index,
  input  logic [BEAT_BITS-1:0]                 wb_data,
  input  logic [USER_PRIOR_ERROR_BIT:0]        wb_user,
  input  logic                                 wb_last,
  input  logic                                 wb_skip,
  output logic                                 entry_freed,

  // decoder stream
  output logic [BEAT_BITS-1:0]                 m_dec_tdata,
  output logic                                 m_dec_tvalid,
  input  logic                                 m_dec_tready,
  output logic                                 m_dec_tlast,
  output logic [EGRESS_USER_BITS-1:0]          m_dec_tuser,

  // write-back stream
  output logic [BEAT_BITS-1:0]                 m_wb_tdata,
  output logic                                 m_wb_tvalid,
  input  logic                                 m_wb_tready,
  output logic                                 m_wb_tlast,
  output logic [EGRESS_USER_BITS-1:0]          m_wb_tuser
);

  localparam int POINTER_BITS = $clog2(DRAIN_FIFO_BEATS) + 2;

  // each stream loads its own output register and counts the beats it is done with
  logic [POINTER_BITS-1:0] dec_load;
  logic [POINTER_BITS-1:0] dec_done;
  logic                    dec_load_go;
  logic                    dec_advance;
  logic                    dec_clk;
  logic [POINTER_BITS-1:0] wb_load;
  logic [POINTER_BITS-1:0] wb_done;
  logic                    wb_available;
  logic                    wb_load_go;
  logic                    wb_skip_go;
  logic                    wb_advance;
  logic                    wb_stage_clk;

  assign dec_index = dec_load[POINTER_BITS-3:0];
  assign wb_index = wb_load[POINTER_BITS-3:0];

  assign dec_load_go = (dec_load != write_pointer) & (!m_dec_tvalid | m_dec_tready);
  assign dec_advance = m_dec_tvalid & m_dec_tready;

  // write-back stage and skid
  // The FIFO read is registered once near the FIFO and the output register takes the stage from
  // afar. The stage hands a beat on only while the skid is empty, so that no path runs from
  // m_wb_tready back to the FIFO. The skid copies every beat handed on and keeps it only when the
  // output register is held, so that its clock gate does not wait for m_wb_tready either.
  logic                        wb_stage_valid;
  logic [BEAT_BITS-1:0]        wb_stage_data;
  logic                        wb_stage_last;
  logic [EGRESS_USER_BITS-1:0] wb_stage_user;
  logic                        wb_skid_valid;
  logic [BEAT_BITS-1:0]        wb_skid_data;
  logic                        wb_skid_last;
  logic [EGRESS_USER_BITS-1:0] wb_skid_user;
  logic                        wb_hand;
  logic                        wb_out_free;
  logic                        wb_out_load;
  logic                        wb_skid_keep;
  logic                        wb_out_clk;
  logic                        wb_skid_clk;

  assign wb_hand = wb_stage_valid & !wb_skid_valid;
  assign wb_out_free = !m_wb_tvalid | m_wb_tready;
  assign wb_out_load = wb_out_free & (wb_skid_valid | wb_hand);
  assign wb_skid_keep = !wb_out_free & wb_hand;

  // status answers are not sent on write-back, and pass only with the stage, skid and output empty
  assign wb_available = wb_load != write_pointer;
  assign wb_skip_go = wb_available & wb_skip & !wb_stage_valid & !wb_skid_valid & !m_wb_tvalid;
  assign wb_load_go = wb_available & !wb_skip & (!wb_stage_valid | wb_hand);
  assign wb_advance = (m_wb_tvalid & m_wb_tready) | wb_skip_go;

  hcb_clock_gate u_dec_gate (
    .clk       (clk),
    .enable    (dec_load_go),
    .scan_en   (scan_en),
    .gated_clk (dec_clk)
  );

  hcb_clock_gate u_wb_stage_gate (
    .clk       (clk),
    .enable    (wb_load_go),
    .scan_en   (scan_en),
    .gated_clk (wb_stage_clk)
  );

  hcb_clock_gate u_wb_skid_gate (
    .clk       (clk),
    .enable    (wb_hand),
    .scan_en   (scan_en),
    .gated_clk (wb_skid_clk)
  );

  hcb_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_out_load),
    .scan_en   (scan_en),
    .gated_clk (wb_out_clk)
  );

  always_ff @(posedge dec_clk) begin
    m_dec_tdata <= dec_data;
  end

  always_ff @(posedge wb_stage_clk) begin
    wb_stage_data <= wb_data;
    wb_stage_last <= wb_last;
    wb_stage_user <= EGRESS_USER_BITS'(wb_user);
  end

  always_ff @(posedge wb_skid_clk) begin
    wb_skid_data <= wb_stage_data;
    wb_skid_last <= wb_stage_last;
    wb_skid_user <= wb_stage_user;
  end

  always_ff @(posedge wb_out_clk) begin
    m_wb_tdata <= wb_skid_valid ? wb_skid_data : wb_stage_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_dec_tvalid <= 1'b0;
      m_dec_tlast <= 1'b0;
      m_dec_tuser <= '0;
      dec_load <= '0;
      dec_done <= '0;
    end else begin
      if (dec_load_go) begin
        m_dec_tvalid <= 1'b1;
        m_dec_tlast <= dec_last;
        m_dec_tuser <= EGRESS_USER_BITS'(dec_user);
        dec_load <= dec_load + 1'b1;
      end else if (dec_advance) begin
        m_dec_tvalid <= 1'b0;
      end
      if (dec_advance) begin
        dec_done <= dec_done + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_wb_tvalid <= 1'b0;
      m_wb_tlast <= 1'b0;
      m_wb_tuser <= '0;
      wb_stage_valid <= 1'b0;
      wb_skid_valid <= 1'b0;
      wb_load <= '0;
      wb_done <= '0;
    end else begin
      if (wb_load_go) begin
        wb_stage_valid <= 1'b1;
      end else if (wb_hand) begin
        wb_stage_valid <= 1'b0;
      end

      if (wb_skid_keep) begin
        wb_skid_valid <= 1'b1;
      end else if (wb_out_free) begin
        wb_skid_valid <= 1'b0;
      end

      if (wb_out_load) begin
        m_wb_tvalid <= 1'b1;
        m_wb_tlast <= wb_skid_valid ? wb_skid_last : wb_stage_last;
        m_wb_tuser <= wb_skid_valid ? wb_skid_user : wb_stage_user;
      end else if (wb_out_free) begin
        m_wb_tvalid <= 1'b0;
      end

      if (wb_load_go | wb_skip_go) begin
        wb_load <= wb_load + 1'b1;
      end
      if (wb_advance) begin
        wb_done <= wb_done + 1'b1;
      end
    end
  end

  // an entry is free once the slower stream is done with it, counted from the pointers alone
  logic [POINTER_BITS-1:0] spread;
  logic [POINTER_BITS-1:0] slower_done;
  logic [POINTER_BITS-1:0] freed_count;

  assign spread = wb_done - dec_done;
  assign slower_done = spread[POINTER_BITS-1] ? wb_done : dec_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_count <= '0;
      entry_freed <= 1'b0;
    end else begin
      entry_freed <= slower_done != freed_count;
      if (slower_done != freed_count) begin
        freed_count <= freed_count + 1'b1;
      end
    end
  end

endmodule
