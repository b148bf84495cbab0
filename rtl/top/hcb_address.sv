module hcb_address
  import hcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pipe_hold,

  // row streams from the deinterleaver
  input  logic                         row_valid,
  input  logic [12*WORD_BITS-1:0]      row_data,
  input  logic [8*7-1:0]               row_count,
  input  logic                         row_first,
  input  logic                         row_end,
  input  logic [7:0]                   row_last,

  // codeblock parameters
  input  logic [3:0]                   cb_qm,
  input  logic [POS_BITS-1:0]          cb_ncomp,
  input  logic [POS_BITS-1:0]          cb_filler_start,
  input  logic [POS_BITS-1:0]          cb_filler_count,
  input  logic [8*POS_BITS-1:0]        cb_row_start,

  // up to three position segments per row
  output logic                         seg_valid,
  output logic [12*WORD_BITS-1:0]      seg_data,
  output logic                         seg_end,
  output logic [7:0]                   seg_last,
  output logic [7:0]                   seg_continue,
  output logic [8*3*7-1:0]             seg_slot,
  output logic [8*3*7-1:0]             seg_count,
  output logic [8*3*POS_BITS-1:0]      seg_position
);

endmodule
