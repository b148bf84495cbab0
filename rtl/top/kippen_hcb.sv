module kippen_hcb
  import hcb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // LLR ingress
  input  logic [BEAT_BITS-1:0]         s_llr_tdata,
  input  logic                         s_llr_tvalid,
  output logic                         s_llr_tready,
  input  logic                         s_llr_tlast,
  input  logic                         s_llr_tuser,

  // prior stream
  input  logic [BEAT_BITS-1:0]         s_prior_tdata,
  input  logic                         s_prior_tvalid,
  output logic                         s_prior_tready,
  input  logic                         s_prior_tlast,
  input  logic [PRIOR_USER_BITS-1:0]   s_prior_tuser,

  // decoder egress
  output logic [BEAT_BITS-1:0]         m_dec_tdata,
  output logic                         m_dec_tvalid,
  input  logic                         m_dec_tready,
  output logic                         m_dec_tlast,
  output logic [EGRESS_USER_BITS-1:0]  m_dec_tuser,

  // HARQ write-back
  output logic [BEAT_BITS-1:0]         m_wb_tdata,
  output logic                         m_wb_tvalid,
  input  logic                         m_wb_tready,
  output logic                         m_wb_tlast,
  output logic [EGRESS_USER_BITS-1:0]  m_wb_tuser,

  // scan
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
