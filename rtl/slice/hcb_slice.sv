module hcb_slice
  import hcb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // word writes, one bank per port and cycle
  input  logic [WRITE_PORTS-1:0]               write_valid,
  input  logic [WRITE_PORTS*BANK_BITS-1:0]     write_bank,
  input  logic [WRITE_PORTS*ROW_BITS-1:0]      write_row,
  input  logic [WRITE_PORTS*WORD_BITS-1:0]     write_data,
  input  logic [WRITE_PORTS*WORD_LLRS-1:0]     write_mask,
  input  logic [WRITE_PORTS-1:0]               write_plain,

  // codeblock end marker, after this cycle's writes
  input  logic                                 marker_valid,

  // bank queue credits
  output logic [BANKS_PER_SLICE-1:0]           credit_return,

  // committed codeblocks
  output logic                                 commit_valid,

  // readout command
  input  logic                                 read_valid,
  input  logic [GROUP_BITS-1:0]                read_base,
  input  logic [RANGE_BITS-1:0]                read_groups,

  // drain one group, with its prior words and lane flags
  input  logic                                 release_valid,
  input  logic [DRAIN_BITS-1:0]                prior_data,
  input  logic [2*WORD_LLRS-1:0]               release_filler,
  input  logic [2*WORD_LLRS-1:0]               release_zero,

  // combined group
  output logic                                 drain_valid,
  output logic [DRAIN_BITS-1:0]                drain_data,

  // scan
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0]         scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0]         scan_out
);

endmodule
