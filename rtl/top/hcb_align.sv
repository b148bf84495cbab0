module hcb_align
  import hcb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // segments from the address stage
  input  logic                                   seg_valid,
  input  logic [12*WORD_BITS-1:0]                seg_data,
  input  logic                                   seg_end,
  input  logic [7:0]                             seg_last,
  input  logic [7:0]                             seg_continue,
  input  logic [8*3*7-1:0]                       seg_slot,
  input  logic [8*3*7-1:0]                       seg_count,
  input  logic [8*3*POS_BITS-1:0]                seg_position,

  // codeblock parameters
  input  logic [3:0]                             cb_qm,
  input  logic [GROUP_BITS-1:0]                  cb_ring_offset,
  input  logic                                   cb_plain,

  // second cycle needed for the present beat
  output logic                                   pipe_hold,

  // words per slice, two rows of four ports
  output logic [SLICES*8-1:0]                    word_valid,
  output logic [SLICES*8*BANK_BITS-1:0]          word_bank,
  output logic [SLICES*8*ROW_BITS-1:0]           word_row,
  output logic [SLICES*8*WORD_BITS-1:0]          word_data,
  output logic [SLICES*8*WORD_LLRS-1:0]          word_mask,
  output logic [SLICES*8-1:0]                    word_plain,
  output logic                                   word_marker
);

endmodule
