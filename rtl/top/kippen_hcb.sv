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

  // reset: the handshake outputs fall with rst_n, the units follow two edges later
  localparam int RESET_BRANCHES = SLICES + 1;

  logic                       sync_rst_n;
  logic                       reset_stage_n;
  logic [RESET_BRANCHES-1:0]  branch_rst_n;
  logic                       top_rst_n;

  hcb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n <= sync_rst_n;
    branch_rst_n <= {RESET_BRANCHES{reset_stage_n}};
  end

  assign top_rst_n = branch_rst_n[SLICES];

  logic llr_ready;
  logic prior_ready;
  logic dec_valid;
  logic wb_valid;

  assign s_llr_tready = llr_ready & sync_rst_n;
  assign s_prior_tready = prior_ready & sync_rst_n;
  assign m_dec_tvalid = dec_valid & sync_rst_n;
  assign m_wb_tvalid = wb_valid & sync_rst_n;

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // write datapath
  logic                          header_valid;
  logic [1:0]                    header_kind;
  logic [ID_BITS-1:0]            header_id;
  logic                          header_prior;
  logic [RANGE_BITS-1:0]         header_first;
  logic [RANGE_BITS-1:0]         header_groups;
  logic [POS_BITS-1:0]           header_ncb;
  logic [POS_BITS-1:0]           header_filler_start;
  logic [POS_BITS-1:0]           header_filler_count;
  logic [31:0]                   header_data;
  logic                          header_grant;
  logic [GROUP_BITS-1:0]         grant_base;
  logic                          end_valid;
  logic                          end_misframed;
  logic                          frame_error;
  logic                          pipe_hold;
  logic                          queue_hold;
  logic                          delay_load;
  logic                          rows_load;
  logic                          pass_advance;
  logic                          beat_valid;
  logic [BEAT_BITS-1:0]          beat_data;
  logic                          beat_first;
  logic                          beat_end;
  logic [3:0]                    beat_qm;
  logic [2:0]                    beat_phase;
  logic                          beat_plain;
  logic [GROUP_BITS+5:0]         beat_filler_position;
  logic [GROUP_BITS+5:0]         beat_wrap_position;
  logic [8*7-1:0]                beat_row_count;
  logic [7:0]                    beat_row_last;
  logic [7:0]                    beat_row_stop;
  logic                          beat_split;
  logic                          beat_hold;
  logic [8*2-1:0]                beat_row_segments;
  logic [8*2*7-1:0]              beat_row_break;
  logic [8*2-1:0]                beat_row_after_filler;
  logic [8*(GROUP_BITS+6)-1:0]   beat_row_position;
  logic [18*WORD_BITS-1:0]       row_data;
  logic [3:0]                    align_qm;
  logic [18*3-1:0]               unit_rotate;
  logic [7:0]                    row_merge;
  logic [7:0]                    row_capture;
  logic [7:0]                    row_capture_trailing;
  logic                          pass_valid;
  logic [2:0]                    pass_number;
  logic [17:0]                   pass_words;
  logic [18*2-1:0]               pass_slice;
  logic [18*5-1:0]               pass_rank;
  logic [18*BANK_BITS-1:0]       pass_bank;
  logic [18*ROW_BITS-1:0]        pass_row;
  logic [18*WORD_LLRS-1:0]       pass_mask;
  logic [17:0]                   pass_plain;
  logic                          pass_marker;
  logic [SLICES*5-1:0]           pass_marker_rank;
  logic [18*WORD_BITS-1:0]       pass_data;

  logic [SLICES*WRITE_PORTS-1:0]            slice_write_valid;
  logic [SLICES*WRITE_PORTS*BANK_BITS-1:0]  slice_write_bank;
  logic [SLICES*WRITE_PORTS*ROW_BITS-1:0]   slice_write_row;
  logic [SLICES*WRITE_PORTS*WORD_BITS-1:0]  slice_write_data;
  logic [SLICES*WRITE_PORTS*WORD_LLRS-1:0]  slice_write_mask;
  logic [SLICES*WRITE_PORTS-1:0]            slice_write_plain;
  logic [SLICES-1:0]                        slice_marker_valid;
  logic [SLICES*BANKS_PER_SLICE-1:0]        slice_credit_return;

  hcb_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .s_llr_tdata           (s_llr_tdata),
    .s_llr_tvalid          (s_llr_tvalid),
    .s_llr_tlast           (s_llr_tlast),
    .s_llr_tuser           (s_llr_tuser),
    .s_llr_tready          (llr_ready),
    .header_valid          (header_valid),
    .header_kind           (header_kind),
    .header_id             (header_id),
    .header_prior          (header_prior),
    .header_first          (header_first),
    .header_groups         (header_groups),
    .header_ncb            (header_ncb),
    .header_filler_start   (header_filler_start),
    .header_filler_count   (header_filler_count),
    .header_data           (header_data),
    .header_grant          (header_grant),
    .grant_base            (grant_base),
    .end_valid             (end_valid),
    .end_misframed         (end_misframed),
    .frame_error           (frame_error),
    .pipe_hold             (pipe_hold),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_first            (beat_first),
    .beat_end              (beat_end),
    .beat_qm               (beat_qm),
    .beat_phase            (beat_phase),
    .beat_plain            (beat_plain),
    .beat_filler_position  (beat_filler_position),
    .beat_wrap_position    (beat_wrap_position),
    .beat_row_count        (beat_row_count),
    .beat_row_last         (beat_row_last),
    .beat_row_stop         (beat_row_stop),
    .beat_split            (beat_split),
    .beat_hold             (beat_hold),
    .beat_row_segments     (beat_row_segments),
    .beat_row_break        (beat_row_break),
    .beat_row_after_filler (beat_row_after_filler),
    .beat_row_position     (beat_row_position)
  );

  hcb_deinterleave u_deinterleave (
    .clk         (clk),
    .delay_load  (delay_load),
    .rows_load   (rows_load),
    .beat_data   (beat_data),
    .beat_qm     (beat_qm),
    .beat_phase  (beat_phase),
    .row_data    (row_data)
  );

  hcb_address u_address (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_end              (beat_end),
    .beat_qm               (beat_qm),
    .beat_plain            (beat_plain),
    .beat_filler_position  (beat_filler_position),
    .beat_wrap_position    (beat_wrap_position),
    .beat_row_count        (beat_row_count),
    .beat_row_last         (beat_row_last),
    .beat_row_stop         (beat_row_stop),
    .beat_split            (beat_split),
    .beat_hold             (beat_hold),
    .beat_row_segments     (beat_row_segments),
    .beat_row_break        (beat_row_break),
    .beat_row_after_filler (beat_row_after_filler),
    .beat_row_position     (beat_row_position),
    .queue_hold            (queue_hold),
    .pipe_hold             (pipe_hold),
    .delay_load            (delay_load),
    .rows_load             (rows_load),
    .pass_advance          (pass_advance),
    .align_qm              (align_qm),
    .unit_rotate           (unit_rotate),
    .row_merge             (row_merge),
    .row_capture           (row_capture),
    .row_capture_trailing  (row_capture_trailing),
    .pass_valid            (pass_valid),
    .pass_number           (pass_number),
    .pass_words            (pass_words),
    .pass_slice            (pass_slice),
    .pass_rank             (pass_rank),
    .pass_bank             (pass_bank),
    .pass_row              (pass_row),
    .pass_mask             (pass_mask),
    .pass_plain            (pass_plain),
    .pass_marker           (pass_marker),
    .pass_marker_rank      (pass_marker_rank)
  );

  hcb_align u_align (
    .clk                  (clk),
    .row_data             (row_data),
    .align_qm             (align_qm),
    .unit_rotate          (unit_rotate),
    .row_merge            (row_merge),
    .row_capture          (row_capture),
    .row_capture_trailing (row_capture_trailing),
    .pass_advance         (pass_advance),
    .pass_data            (pass_data)
  );

  hcb_crossbar u_crossbar (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .pass_valid          (pass_valid),
    .pass_number         (pass_number),
    .pass_words          (pass_words),
    .pass_slice          (pass_slice),
    .pass_rank           (pass_rank),
    .pass_bank           (pass_bank),
    .pass_row            (pass_row),
    .pass_mask           (pass_mask),
    .pass_plain          (pass_plain),
    .pass_marker         (pass_marker),
    .pass_marker_rank    (pass_marker_rank),
    .pass_data           (pass_data),
    .queue_hold          (queue_hold),
    .slice_write_valid   (slice_write_valid),
    .slice_write_bank    (slice_write_bank),
    .slice_write_row     (slice_write_row),
    .slice_write_data    (slice_write_data),
    .slice_write_mask    (slice_write_mask),
    .slice_write_plain   (slice_write_plain),
    .slice_marker_valid  (slice_marker_valid),
    .slice_credit_return (slice_credit_return)
  );

  // a codeblock header with the prior flag counts in prior matching from the edge that transfers it
  logic               header_arrived;
  logic [ID_BITS-1:0] header_arrived_id;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      header_arrived <= 1'b0;
    end else begin
      header_arrived <= s_llr_tvalid & s_llr_tready & s_llr_tuser & (s_llr_tdata[HDR_KIND_LSB +: 4] == KIND_CODEBLOCK) & s_llr_tdata[HDR_PRIOR_BIT];
    end
  end

  always_ff @(posedge clk) begin
    header_arrived_id <= s_llr_tdata[HDR_ID_LSB +: ID_BITS];
  end

  // tracker and ring
  logic                       config_write;
  logic [7:0]                 config_address;
  logic [31:0]                config_data;
  logic [7:0]                 snapshot_address;
  logic [31:0]                snapshot_data;
  logic                       read_valid;
  logic [GROUP_BITS-1:0]      read_base;
  logic [RANGE_BITS-1:0]      read_groups;
  logic                       prior_push;
  logic [ID_BITS-1:0]         prior_push_id;
  logic [RANGE_BITS-1:0]      prior_push_groups;
  logic                       prior_cancel;
  logic [SLICES-1:0]          commit_valid;
  logic                       entry_valid;
  logic [1:0]                 entry_kind;
  logic [ID_BITS-1:0]         entry_id;
  logic                       entry_prior;
  logic [RANGE_BITS-1:0]      entry_first;
  logic [RANGE_BITS-1:0]      entry_groups;
  logic [GROUP_BITS-1:0]      entry_base;
  logic [POS_BITS-1:0]        entry_filler_start;
  logic [POS_BITS:0]          entry_filler_end;
  logic [POS_BITS-1:0]        entry_ncb;
  logic [31:0]                entry_snapshot;
  logic                       entry_take;
  logic                       entry_done;
  logic                       committed;
  logic                       ended;
  logic                       ended_misframed;
  logic                       start_accepted;
  logic                       free_valid;
  logic [RANGE_BITS-1:0]      free_groups;

  hcb_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .header_valid        (header_valid),
    .header_kind         (header_kind),
    .header_id           (header_id),
    .header_prior        (header_prior),
    .header_first        (header_first),
    .header_groups       (header_groups),
    .header_ncb          (header_ncb),
    .header_filler_start (header_filler_start),
    .header_filler_count (header_filler_count),
    .header_data         (header_data),
    .header_grant        (header_grant),
    .grant_base          (grant_base),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .snapshot_address    (snapshot_address),
    .snapshot_data       (snapshot_data),
    .end_valid           (end_valid),
    .end_misframed       (end_misframed),
    .read_valid          (read_valid),
    .read_base           (read_base),
    .read_groups         (read_groups),
    .prior_push          (prior_push),
    .prior_push_id       (prior_push_id),
    .prior_push_groups   (prior_push_groups),
    .prior_cancel        (prior_cancel),
    .commit_valid        (commit_valid),
    .entry_valid         (entry_valid),
    .entry_kind          (entry_kind),
    .entry_id            (entry_id),
    .entry_prior         (entry_prior),
    .entry_first         (entry_first),
    .entry_groups        (entry_groups),
    .entry_base          (entry_base),
    .entry_filler_start  (entry_filler_start),
    .entry_filler_end    (entry_filler_end),
    .entry_ncb           (entry_ncb),
    .entry_snapshot      (entry_snapshot),
    .entry_take          (entry_take),
    .entry_done          (entry_done),
    .committed           (committed),
    .ended               (ended),
    .ended_misframed     (ended_misframed),
    .start_accepted      (start_accepted),
    .free_valid          (free_valid),
    .free_groups         (free_groups)
  );

  // prior buffer
  logic                  outcome_valid;
  logic                  outcome_ok;
  logic                  outcome_take;
  logic                  prior_beat_valid;
  logic [BEAT_BITS-1:0]  prior_beat_data;
  logic                  prior_beat_take;
  logic                  timeout_run;
  logic [31:0]           prior_timeout;
  logic                  prior_discard;

  hcb_prior_buffer u_prior_buffer (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .s_prior_tdata     (s_prior_tdata),
    .s_prior_tvalid    (s_prior_tvalid),
    .s_prior_tready    (prior_ready),
    .s_prior_tlast     (s_prior_tlast),
    .s_prior_tuser     (s_prior_tuser),
    .header_arrived    (header_arrived),
    .header_arrived_id (header_arrived_id),
    .prior_cancel      (prior_cancel),
    .prior_push        (prior_push),
    .prior_push_id     (prior_push_id),
    .prior_push_groups (prior_push_groups),
    .outcome_valid     (outcome_valid),
    .outcome_ok        (outcome_ok),
    .outcome_take      (outcome_take),
    .beat_valid        (prior_beat_valid),
    .beat_data         (prior_beat_data),
    .beat_take         (prior_beat_take),
    .timeout_run       (timeout_run),
    .prior_timeout     (prior_timeout),
    .prior_discard     (prior_discard)
  );

  // registers
  logic [7:0]   status_address;
  logic [31:0]  status_snapshot;
  logic [31:0]  status_data;
  logic         codeblock_done;
  logic         header_error;
  logic         misframed;
  logic         prior_error;

  hcb_csr u_csr (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .write_valid      (config_write),
    .write_address    (config_address),
    .write_data       (config_data),
    .snapshot_address (snapshot_address),
    .snapshot_data    (snapshot_data),
    .read_address     (status_address),
    .read_snapshot    (status_snapshot),
    .read_data        (status_data),
    .codeblock_done   (codeblock_done),
    .header_error     (header_error),
    .misframed        (misframed),
    .prior_error      (prior_error),
    .prior_discard    (prior_discard),
    .frame_error      (frame_error),
    .prior_timeout    (prior_timeout)
  );

  // release, drain and the drain fifo
  localparam int FIFO_INDEX_BITS = $clog2(DRAIN_FIFO_BEATS);
  localparam int USER_BITS = USER_PRIOR_ERROR_BIT + 1;

  logic                               release_valid;
  logic [SLICES*DRAIN_BITS-1:0]       release_prior;
  logic [SLICES*2*WORD_LLRS-1:0]      release_filler;
  logic [SLICES*2*WORD_LLRS-1:0]      release_zero;
  logic [SLICES-1:0]                  drain_valid;
  logic [SLICES*DRAIN_BITS-1:0]       drain_data;
  logic [FIFO_INDEX_BITS+1:0]         write_pointer;
  logic [FIFO_INDEX_BITS-1:0]         dec_index;
  logic [BEAT_BITS-1:0]               dec_data;
  logic [USER_BITS-1:0]               dec_user;
  logic                               dec_last;
  logic [FIFO_INDEX_BITS-1:0]         wb_index;
  logic [BEAT_BITS-1:0]               wb_data;
  logic [USER_BITS-1:0]               wb_user;
  logic                               wb_last;
  logic                               wb_skip;
  logic                               entry_freed;

  hcb_readout u_readout (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .entry_kind         (entry_kind),
    .entry_id           (entry_id),
    .entry_prior        (entry_prior),
    .entry_first        (entry_first),
    .entry_groups       (entry_groups),
    .entry_base         (entry_base),
    .entry_filler_start (entry_filler_start),
    .entry_filler_end   (entry_filler_end),
    .entry_ncb          (entry_ncb),
    .entry_snapshot     (entry_snapshot),
    .entry_take         (entry_take),
    .entry_done         (entry_done),
    .committed          (committed),
    .ended              (ended),
    .ended_misframed    (ended_misframed),
    .start_accepted     (start_accepted),
    .outcome_valid      (outcome_valid),
    .outcome_ok         (outcome_ok),
    .outcome_take       (outcome_take),
    .beat_valid         (prior_beat_valid),
    .beat_data          (prior_beat_data),
    .beat_take          (prior_beat_take),
    .timeout_run        (timeout_run),
    .status_address     (status_address),
    .status_snapshot    (status_snapshot),
    .status_data        (status_data),
    .codeblock_done     (codeblock_done),
    .header_error       (header_error),
    .frame_error        (misframed),
    .prior_error        (prior_error),
    .release_valid      (release_valid),
    .release_prior      (release_prior),
    .release_filler     (release_filler),
    .release_zero       (release_zero),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .free_valid         (free_valid),
    .free_groups        (free_groups),
    .write_pointer      (write_pointer),
    .dec_index          (dec_index),
    .dec_data           (dec_data),
    .dec_user           (dec_user),
    .dec_last           (dec_last),
    .wb_index           (wb_index),
    .wb_data            (wb_data),
    .wb_user            (wb_user),
    .wb_last            (wb_last),
    .wb_skip            (wb_skip),
    .entry_freed        (entry_freed)
  );

  // egress
  hcb_egress u_egress (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .write_pointer (write_pointer),
    .dec_index     (dec_index),
    .dec_data      (dec_data),
    .dec_user      (dec_user),
    .dec_last      (dec_last),
    .wb_index      (wb_index),
    .wb_data       (wb_data),
    .wb_user       (wb_user),
    .wb_last       (wb_last),
    .wb_skip       (wb_skip),
    .entry_freed   (entry_freed),
    .m_dec_tdata   (m_dec_tdata),
    .m_dec_tvalid  (dec_valid),
    .m_dec_tready  (m_dec_tready),
    .m_dec_tlast   (m_dec_tlast),
    .m_dec_tuser   (m_dec_tuser),
    .m_wb_tdata    (m_wb_tdata),
    .m_wb_tvalid   (wb_valid),
    .m_wb_tready   (m_wb_tready),
    .m_wb_tlast    (m_wb_tlast),
    .m_wb_tuser    (m_wb_tuser)
  );

  // slices, index s at scan bits 4+4s
  localparam int SLICE_SCAN_LSB = SCAN_CHAINS_TOP;

  hcb_slice u_slice_sw (
    .clk            (clk),
    .rst_n          (branch_rst_n[0]),
    .write_valid    (slice_write_valid[0*WRITE_PORTS +: WRITE_PORTS]),
    .write_bank     (slice_write_bank[0*WRITE_PORTS*BANK_BITS +: WRITE_PORTS*BANK_BITS]),
    .write_row      (slice_write_row[0*WRITE_PORTS*ROW_BITS +: WRITE_PORTS*ROW_BITS]),
    .write_data     (slice_write_data[0*WRITE_PORTS*WORD_BITS +: WRITE_PORTS*WORD_BITS]),
    .write_mask     (slice_write_mask[0*WRITE_PORTS*WORD_LLRS +: WRITE_PORTS*WORD_LLRS]),
    .write_plain    (slice_write_plain[0*WRITE_PORTS +: WRITE_PORTS]),
    .marker_valid   (slice_marker_valid[0]),
    .credit_return  (slice_credit_return[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .commit_valid   (commit_valid[0]),
    .read_valid     (read_valid),
    .read_base      (read_base),
    .read_groups    (read_groups),
    .release_valid  (release_valid),
    .prior_data     (release_prior[0*DRAIN_BITS +: DRAIN_BITS]),
    .release_filler (release_filler[0*2*WORD_LLRS +: 2*WORD_LLRS]),
    .release_zero   (release_zero[0*2*WORD_LLRS +: 2*WORD_LLRS]),
    .drain_valid    (drain_valid[0]),
    .drain_data     (drain_data[0*DRAIN_BITS +: DRAIN_BITS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_LSB + 0*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out       (scan_out[SLICE_SCAN_LSB + 0*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  hcb_slice u_slice_nw (
    .clk            (clk),
    .rst_n          (branch_rst_n[1]),
    .write_valid    (slice_write_valid[1*WRITE_PORTS +: WRITE_PORTS]),
    .write_bank     (slice_write_bank[1*WRITE_PORTS*BANK_BITS +: WRITE_PORTS*BANK_BITS]),
    .write_row      (slice_write_row[1*WRITE_PORTS*ROW_BITS +: WRITE_PORTS*ROW_BITS]),
    .write_data     (slice_write_data[1*WRITE_PORTS*WORD_BITS +: WRITE_PORTS*WORD_BITS]),
    .write_mask     (slice_write_mask[1*WRITE_PORTS*WORD_LLRS +: WRITE_PORTS*WORD_LLRS]),
    .write_plain    (slice_write_plain[1*WRITE_PORTS +: WRITE_PORTS]),
    .marker_valid   (slice_marker_valid[1]),
    .credit_return  (slice_credit_return[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .commit_valid   (commit_valid[1]),
    .read_valid     (read_valid),
    .read_base      (read_base),
    .read_groups    (read_groups),
    .release_valid  (release_valid),
    .prior_data     (release_prior[1*DRAIN_BITS +: DRAIN_BITS]),
    .release_filler (release_filler[1*2*WORD_LLRS +: 2*WORD_LLRS]),
    .release_zero   (release_zero[1*2*WORD_LLRS +: 2*WORD_LLRS]),
    .drain_valid    (drain_valid[1]),
    .drain_data     (drain_data[1*DRAIN_BITS +: DRAIN_BITS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_LSB + 1*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out       (scan_out[SLICE_SCAN_LSB + 1*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  hcb_slice u_slice_ne (
    .clk            (clk),
    .rst_n          (branch_rst_n[2]),
    .write_valid    (slice_write_valid[2*WRITE_PORTS +: WRITE_PORTS]),
    .write_bank     (slice_write_bank[2*WRITE_PORTS*BANK_BITS +: WRITE_PORTS*BANK_BITS]),
    .write_row      (slice_write_row[2*WRITE_PORTS*ROW_BITS +: WRITE_PORTS*ROW_BITS]),
    .write_data     (slice_write_data[2*WRITE_PORTS*WORD_BITS +: WRITE_PORTS*WORD_BITS]),
    .write_mask     (slice_write_mask[2*WRITE_PORTS*WORD_LLRS +: WRITE_PORTS*WORD_LLRS]),
    .write_plain    (slice_write_plain[2*WRITE_PORTS +: WRITE_PORTS]),
    .marker_valid   (slice_marker_valid[2]),
    .credit_return  (slice_credit_return[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .commit_valid   (commit_valid[2]),
    .read_valid     (read_valid),
    .read_base      (read_base),
    .read_groups    (read_groups),
    .release_valid  (release_valid),
    .prior_data     (release_prior[2*DRAIN_BITS +: DRAIN_BITS]),
    .release_filler (release_filler[2*2*WORD_LLRS +: 2*WORD_LLRS]),
    .release_zero   (release_zero[2*2*WORD_LLRS +: 2*WORD_LLRS]),
    .drain_valid    (drain_valid[2]),
    .drain_data     (drain_data[2*DRAIN_BITS +: DRAIN_BITS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_LSB + 2*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out       (scan_out[SLICE_SCAN_LSB + 2*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  hcb_slice u_slice_se (
    .clk            (clk),
    .rst_n          (branch_rst_n[3]),
    .write_valid    (slice_write_valid[3*WRITE_PORTS +: WRITE_PORTS]),
    .write_bank     (slice_write_bank[3*WRITE_PORTS*BANK_BITS +: WRITE_PORTS*BANK_BITS]),
    .write_row      (slice_write_row[3*WRITE_PORTS*ROW_BITS +: WRITE_PORTS*ROW_BITS]),
    .write_data     (slice_write_data[3*WRITE_PORTS*WORD_BITS +: WRITE_PORTS*WORD_BITS]),
    .write_mask     (slice_write_mask[3*WRITE_PORTS*WORD_LLRS +: WRITE_PORTS*WORD_LLRS]),
    .write_plain    (slice_write_plain[3*WRITE_PORTS +: WRITE_PORTS]),
    .marker_valid   (slice_marker_valid[3]),
    .credit_return  (slice_credit_return[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .commit_valid   (commit_valid[3]),
    .read_valid     (read_valid),
    .read_base      (read_base),
    .read_groups    (read_groups),
    .release_valid  (release_valid),
    .prior_data     (release_prior[3*DRAIN_BITS +: DRAIN_BITS]),
    .release_filler (release_filler[3*2*WORD_LLRS +: 2*WORD_LLRS]),
    .release_zero   (release_zero[3*2*WORD_LLRS +: 2*WORD_LLRS]),
    .drain_valid    (drain_valid[3]),
    .drain_data     (drain_data[3*DRAIN_BITS +: DRAIN_BITS]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_SCAN_LSB + 3*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out       (scan_out[SLICE_SCAN_LSB + 3*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

endmodule
