module hcb_crossbar
  import hcb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // words per slice from the aligner
  input  logic [SLICES*8-1:0]                            word_valid,
  input  logic [SLICES*8*BANK_BITS-1:0]                  word_bank,
  input  logic [SLICES*8*ROW_BITS-1:0]                   word_row,
  input  logic [SLICES*8*WORD_BITS-1:0]                  word_data,
  input  logic [SLICES*8*WORD_LLRS-1:0]                  word_mask,
  input  logic [SLICES*8-1:0]                            word_plain,
  input  logic                                           word_marker,

  // queues near full
  output logic                                           queue_full,

  // slice write ports
  output logic [SLICES*WRITE_PORTS-1:0]                  slice_write_valid,
  output logic [SLICES*WRITE_PORTS*BANK_BITS-1:0]        slice_write_bank,
  output logic [SLICES*WRITE_PORTS*ROW_BITS-1:0]         slice_write_row,
  output logic [SLICES*WRITE_PORTS*WORD_BITS-1:0]        slice_write_data,
  output logic [SLICES*WRITE_PORTS*WORD_LLRS-1:0]        slice_write_mask,
  output logic [SLICES*WRITE_PORTS-1:0]                  slice_write_plain,
  output logic [SLICES-1:0]                              slice_marker_valid,
  input  logic [SLICES*BANKS_PER_SLICE-1:0]              slice_credit_return
);

endmodule
