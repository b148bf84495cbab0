module hcb_ingress
  import hcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // llr stream
  input  logic [BEAT_BITS-1:0]         s_llr_tdata,
  input  logic                         s_llr_tvalid,
  input  logic                         s_llr_tlast,
  input  logic                         s_llr_tuser,
  output logic                         s_llr_tready,

  // header to control
  output logic                         header_valid,
  output logic [1:0]                   header_kind,
  output logic [7:0]                   header_id,
  output logic                         header_prior,
  output logic [RANGE_BITS-1:0]        header_first,
  output logic [RANGE_BITS-1:0]        header_groups,
  output logic [POS_BITS-1:0]          header_ncb,
  output logic [POS_BITS-1:0]          header_filler_start,
  output logic [POS_BITS-1:0]          header_filler_count,
  output logic [31:0]                  header_data,
  input  logic                         header_grant,
  input  logic [GROUP_BITS-1:0]        grant_base,

  // stream events to control
  output logic                         end_valid,
  output logic                         end_misframed,
  output logic                         frame_error,

  // datapath flow control
  input  logic                         pipe_hold,
  input  logic                         queue_full,

  // beat to the deinterleaver
  output logic                         beat_valid,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic [6:0]                   beat_count,
  output logic [2:0]                   beat_phase,
  output logic                         beat_first,
  output logic                         beat_end,
  output logic [7:0]                   beat_row_end,

  // codeblock parameters, steady while its beats are in flight
  output logic [3:0]                   cb_qm,
  output logic [POS_BITS-1:0]          cb_ncomp,
  output logic [POS_BITS-1:0]          cb_filler_start,
  output logic [POS_BITS-1:0]          cb_filler_count,
  output logic [8*POS_BITS-1:0]        cb_row_start,
  output logic [GROUP_BITS-1:0]        cb_ring_offset,
  output logic                         cb_plain
);

endmodule
