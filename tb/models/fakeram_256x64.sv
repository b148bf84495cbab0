module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  string path;

  // reads of the last two edges
  bit          read_before = 1'b0;
  logic [7:0]  row_before = '0;
  bit          read_earlier = 1'b0;
  logic [7:0]  row_earlier = '0;

  initial path = $sformatf("%m");

  // a write replaces the word, and the read port returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        hcb_tb_pkg::log_bank_write($realtime, path, addr_in, wd_in);
        if (wd_in == '0) begin
          hcb_tb_pkg::check_bank_zero($realtime, path, addr_in, read_before, row_before, read_earlier,
                                      row_earlier);
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
    read_earlier <= read_before;
    row_earlier <= row_before;
    read_before <= ce_in === 1'b1 && we_in === 1'b0;
    row_before <= addr_in;
  end

endmodule
