module hcb_deinterleave
  import hcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pipe_hold,

  // beat from ingress
  input  logic                         beat_valid,
  input  logic [BEAT_BITS-1:0]         beat_data,
  input  logic [6:0]                   beat_count,
  input  logic [2:0]                   beat_phase,
  input  logic                         beat_first,
  input  logic                         beat_end,
  input  logic [7:0]                   beat_row_end,
  input  logic [3:0]                   cb_qm,

  // row streams, twelve units of eight slots
  output logic                         row_valid,
  output logic [12*WORD_BITS-1:0]      row_data,
  output logic [8*7-1:0]               row_count,
  output logic                         row_first,
  output logic                         row_end,
  output logic [7:0]                   row_last
);

endmodule
