module hcb_readout
  import hcb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // oldest entry from the tracker
  input  logic                                 entry_valid,
  input  logic [1:0]                           entry_kind,
  input  logic [ID_BITS-1:0]                   entry_id,
  input  logic                                 entry_prior,
  input  logic [RANGE_BITS-1:0]                entry_first,
  input  logic [RANGE_BITS-1:0]                entry_groups,
  input  logic [GROUP_BITS-1:0]                entry_base,
  input  logic [POS_BITS-1:0]                  entry_filler_start,
  input  logic [POS_BITS:0]                    entry_filler_end,
  input  logic [POS_BITS-1:0]                  entry_ncb,
  input  logic [31:0]                          entry_snapshot,
  output logic                                 entry_take,
  output logic                                 entry_done,

  // commit and stream end of the oldest accepted codeblock
  input  logic                                 committed,
  input  logic                                 ended,
  input  logic                                 ended_misframed,
  output logic                                 start_accepted,

  // prior outcome and beats
  input  logic                                 outcome_valid,
  input  logic                                 outcome_ok,
  output logic                                 outcome_take,
  input  logic                                 beat_valid,
  input  logic [BEAT_BITS-1:0]                 beat_data,
  output logic                                 beat_take,
  output logic                                 timeout_run,

  // status answers and counted packets
  output logic [7:0]                           status_address,
  output logic [31:0]                          status_snapshot,
  input  logic [31:0]                          status_data,
  output logic                                 codeblock_done,
  output logic                                 header_error,
  output logic                                 frame_error,
  output logic                                 prior_error,

  // release to the slices
  output logic                                 release_valid,
  output logic [SLICES*DRAIN_BITS-1:0]         release_prior,
  output logic [SLICES*2*WORD_LLRS-1:0]        release_filler,
  output logic [SLICES*2*WORD_LLRS-1:0]        release_zero,

  // drained groups from the slices
  input  logic [SLICES-1:0]                    drain_valid,
  input  logic [SLICES*DRAIN_BITS-1:0]         drain_data,

  // region read out
  output logic                                 free_valid,
  output logic [RANGE_BITS-1:0]                free_groups,

  // drain fifo read ports
  output logic [$clog2(DRAIN_FIFO_BEATS)+1:0]  write_pointer,
  input  logic [$clog2(DRAIN_FIFO_BEATS)-1:0]  dec_index,
  output logic [BEAT_BITS-1:0]                 dec_data,
  output logic [USER_PRIOR_ERROR_BIT:0]        dec_user,
  output logic                                 dec_last,
  input  logic [$clog2(DRAIN_FIFO_BEATS)-1:0]  wb_index,
  output logic [BEAT_BITS-1:0]                 wb_data,
  output logic [USER_PRIOR_ERROR_BIT:0]        wb_user,
  output logic                                 wb_last,
  output logic                                 wb_skip,
  input  logic                                 entry_freed
);

  // entry kinds follow header_kind
  localparam logic [1:0] ENTRY_ACCEPTED = 2'd0;
  localparam logic [1:0] ENTRY_REJECTED = 2'd1;
  localparam logic [1:0] ENTRY_STATUS = 2'd3;

  localparam int USER_BITS = USER_PRIOR_ERROR_BIT + 1;
  localparam int FIFO_INDEX_BITS = $clog2(DRAIN_FIFO_BEATS);
  localparam int CREDIT_BITS = FIFO_INDEX_BITS + 1;
  localparam int LANE_BITS = $clog2(BEAT_LLRS);
  localparam int POSITION_GROUP_BITS = POS_BITS + 1 - LANE_BITS;

  // codeblock in progress
  logic                            context_valid;
  logic [1:0]                      context_kind;
  logic [ID_BITS-1:0]              context_id;
  logic                            context_prior;
  logic                            context_started;
  logic [RANGE_BITS-1:0]           context_groups;
  logic [RANGE_BITS-1:0]           context_left;
  logic [POSITION_GROUP_BITS-1:0]  context_position;
  logic [GROUP_BITS-1:0]           context_group;
  logic [1:0]                      context_hash;
  logic [POS_BITS-1:0]             context_filler_start;
  logic [POS_BITS:0]               context_filler_end;
  logic [POS_BITS-1:0]             context_ncb;
  logic                            context_misframed;
  logic                            context_use_prior;
  logic                            context_prior_error;
  logic [31:0]                     context_snapshot;

  logic                            credit;
  logic                            counted;
  logic                            accepted;
  logic                            rejected;
  logic                            status;
  logic                            prior_ready;
  logic                            start_ok;
  logic                            continue_ok;
  logic                            issue;
  logic                            last;
  logic                            use_prior;
  logic                            misframed;
  logic                            prior_failed;
  logic [GROUP_BITS-1:0]           next_group;

  assign accepted = context_kind == ENTRY_ACCEPTED;
  assign rejected = context_kind == ENTRY_REJECTED;
  assign status = context_kind == ENTRY_STATUS;
  assign counted = codeblock_done | header_error | frame_error | prior_error;
  assign prior_ready = !context_prior | (outcome_valid & (!outcome_ok | beat_valid));

  // a status answer waits for the counters of the packets before it
  assign start_ok = context_valid & !context_started & credit & ((accepted & committed & ended & prior_ready) | rejected | (status & !counted));
  assign continue_ok = context_valid & context_started & credit & (!context_use_prior | beat_valid);
  assign issue = start_ok | continue_ok;
  assign last = !accepted | (context_left == RANGE_BITS'(1));
  assign use_prior = context_started ? context_use_prior : (context_prior & outcome_ok);
  assign misframed = context_started ? context_misframed : ended_misframed;
  assign prior_failed = context_started ? context_prior_error : (context_prior & !outcome_ok);

  assign start_accepted = start_ok & accepted;
  assign outcome_take = start_ok & accepted & context_prior;
  assign beat_take = issue & accepted & use_prior;
  assign entry_take = entry_valid & (!context_valid | (issue & last));
  assign entry_done = issue & last;
  assign timeout_run = context_valid & !context_started & accepted & context_prior & !outcome_valid & committed;
  assign status_address = context_id;
  assign status_snapshot = context_snapshot;
  assign next_group = context_group + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else if (entry_take) begin
      context_valid <= 1'b1;
    end else if (entry_done) begin
      context_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_started <= 1'b0;
    end else if (entry_take) begin
      context_started <= 1'b0;
    end else if (issue) begin
      context_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      context_kind <= entry_kind;
      context_id <= entry_id;
      context_prior <= entry_prior;
      context_groups <= entry_groups;
      context_left <= entry_groups;
      context_position <= POSITION_GROUP_BITS'(entry_first);
      context_group <= entry_base;
      context_hash <= group_hash(entry_base);
      context_filler_start <= entry_filler_start;
      context_filler_end <= entry_filler_end;
      context_ncb <= entry_ncb;
      context_snapshot <= entry_snapshot;
    end else if (issue) begin
      context_left <= context_left - 1'b1;
      context_position <= context_position + 1'b1;
      context_group <= next_group;
      context_hash <= group_hash(next_group);
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      context_misframed <= ended_misframed;
      context_use_prior <= context_prior & outcome_ok;
      context_prior_error <= context_prior & !outcome_ok;
    end
  end

  // filler and padding lanes of the group
  logic [BEAT_LLRS-1:0]            filler_lanes;
  logic [BEAT_LLRS-1:0]            zero_lanes;
  logic [POSITION_GROUP_BITS-1:0]  start_group;
  logic [POSITION_GROUP_BITS-1:0]  end_group;
  logic [POSITION_GROUP_BITS-1:0]  ncb_group;

  assign start_group = POSITION_GROUP_BITS'(context_filler_start[POS_BITS-1:LANE_BITS]);
  assign end_group = context_filler_end[POS_BITS:LANE_BITS];
  assign ncb_group = POSITION_GROUP_BITS'(context_ncb[POS_BITS-1:LANE_BITS]);

  logic [BEAT_LLRS-1:0]            from_start;
  logic [BEAT_LLRS-1:0]            before_end;
  logic [BEAT_LLRS-1:0]            from_ncb;
  logic [BEAT_LLRS-1:0]            after_start_lanes;
  logic [BEAT_LLRS-1:0]            before_end_lanes;

  assign from_start = {BEAT_LLRS{1'b1}} << context_filler_start[LANE_BITS-1:0];
  assign before_end = ~({BEAT_LLRS{1'b1}} << context_filler_end[LANE_BITS-1:0]);
  assign from_ncb = {BEAT_LLRS{1'b1}} << context_ncb[LANE_BITS-1:0];

  always_comb begin
    if (context_position > start_group) begin
      after_start_lanes = '1;
    end else if (context_position == start_group) begin
      after_start_lanes = from_start;
    end else begin
      after_start_lanes = '0;
    end
    if (context_position < end_group) begin
      before_end_lanes = '1;
    end else if (context_position == end_group) begin
      before_end_lanes = before_end;
    end else begin
      before_end_lanes = '0;
    end
    if (context_position > ncb_group) begin
      zero_lanes = '1;
    end else if (context_position == ncb_group) begin
      zero_lanes = from_ncb;
    end else begin
      zero_lanes = '0;
    end
  end

  assign filler_lanes = after_start_lanes & before_end_lanes;

  // release register, slice s gets words {j, s ^ hash}
  logic                               release_clk;
  logic [SLICES*DRAIN_BITS-1:0]       prior_words;
  logic [SLICES*2*WORD_LLRS-1:0]      filler_words;
  logic [SLICES*2*WORD_LLRS-1:0]      zero_words;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_release
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [2:0] word;

      assign word = {1'(half), 2'(slice) ^ context_hash};
      assign prior_words[slice*DRAIN_BITS + half*WORD_BITS +: WORD_BITS] = use_prior ? beat_data[WORD_BITS*word +: WORD_BITS] : '0;
      assign filler_words[slice*2*WORD_LLRS + half*WORD_LLRS +: WORD_LLRS] = filler_lanes[WORD_LLRS*word +: WORD_LLRS];
      assign zero_words[slice*2*WORD_LLRS + half*WORD_LLRS +: WORD_LLRS] = zero_lanes[WORD_LLRS*word +: WORD_LLRS];
    end
  end

  hcb_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (issue & accepted),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_prior <= prior_words;
    release_filler <= filler_words;
    release_zero <= zero_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      codeblock_done <= 1'b0;
      header_error <= 1'b0;
      frame_error <= 1'b0;
      prior_error <= 1'b0;
    end else begin
      release_valid <= issue & accepted;
      codeblock_done <= issue & last & !status;
      header_error <= issue & rejected;
      frame_error <= issue & last & accepted & misframed;
      prior_error <= issue & last & accepted & prior_failed;
    end
  end

  // beat description, delayed to meet the slices' answer
  localparam int META_STAGES = 4;

  logic                    meta_valid [META_STAGES];
  logic                    meta_write [META_STAGES];
  logic                    meta_local [META_STAGES];
  logic                    meta_skip [META_STAGES];
  logic                    meta_last [META_STAGES];
  logic                    meta_free [META_STAGES];
  logic [1:0]              meta_hash [META_STAGES];
  logic [USER_BITS-1:0]    meta_user [META_STAGES];
  logic [31:0]             meta_data [META_STAGES];
  logic [RANGE_BITS-1:0]   meta_groups [META_STAGES];
  logic [USER_BITS-1:0]    user;

  always_comb begin
    user = '0;
    user[USER_ID_LSB +: ID_BITS] = context_id;
    user[USER_STATUS_BIT] = status;
    user[USER_HEADER_ERROR_BIT] = rejected;
    user[USER_FRAME_ERROR_BIT] = accepted & misframed;
    user[USER_PRIOR_ERROR_BIT] = accepted & prior_failed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < META_STAGES; stage++) begin
        meta_valid[stage] <= 1'b0;
      end
    end else begin
      meta_valid[0] <= issue;
      for (int stage = 1; stage < META_STAGES; stage++) begin
        meta_valid[stage] <= meta_valid[stage-1];
      end
    end
  end

  // a misframed codeblock sends only its last group, as the empty packet
  always_ff @(posedge clk) begin
    meta_write[0] <= !accepted | !misframed | last;
    meta_local[0] <= !accepted | misframed;
    meta_skip[0] <= status;
    meta_last[0] <= last;
    meta_free[0] <= accepted & last;
    meta_hash[0] <= context_hash;
    meta_user[0] <= user;
    meta_data[0] <= status ? status_data : '0;
    meta_groups[0] <= context_groups;
    for (int stage = 1; stage < META_STAGES; stage++) begin
      meta_write[stage] <= meta_write[stage-1];
      meta_local[stage] <= meta_local[stage-1];
      meta_skip[stage] <= meta_skip[stage-1];
      meta_last[stage] <= meta_last[stage-1];
      meta_free[stage] <= meta_free[stage-1];
      meta_hash[stage] <= meta_hash[stage-1];
      meta_user[stage] <= meta_user[stage-1];
      meta_data[stage] <= meta_data[stage-1];
      meta_groups[stage] <= meta_groups[stage-1];
    end
  end

  // drained groups at the center
  logic [SLICES-1:0]           drained;
  logic [SLICES*DRAIN_BITS-1:0] drained_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      drained <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drained_data <= drain_data;
  end

  // merge, word w of the beat comes from slice w[1:0] ^ hash
  localparam int LAST_STAGE = META_STAGES - 1;

  logic [BEAT_BITS-1:0]  merged;
  logic [BEAT_BITS-1:0]  fifo_data;
  logic                  fifo_write;
  logic                  drop;

  for (genvar word = 0; word < GROUP_WORDS; word++) begin : g_merge
    logic [1:0] source;

    assign source = 2'(word) ^ meta_hash[LAST_STAGE];
    assign merged[WORD_BITS*word +: WORD_BITS] = drained_data[source*DRAIN_BITS + (word/4)*WORD_BITS +: WORD_BITS];
  end

  assign fifo_data = meta_local[LAST_STAGE] ? BEAT_BITS'(meta_data[LAST_STAGE]) : merged;
  assign fifo_write = meta_valid[LAST_STAGE] & meta_write[LAST_STAGE] & (meta_local[LAST_STAGE] | &drained);
  assign drop = meta_valid[LAST_STAGE] & !fifo_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= meta_valid[LAST_STAGE] & meta_free[LAST_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    free_groups <= meta_groups[LAST_STAGE];
  end

  // drain fifo
  localparam int ENTRY_BITS = BEAT_BITS + USER_BITS + 2;

  logic [ENTRY_BITS-1:0]  fifo_entry [DRAIN_FIFO_BEATS];
  logic [ENTRY_BITS-2:0]  dec_entry;
  logic [ENTRY_BITS-1:0]  wb_entry;

  for (genvar entry = 0; entry < DRAIN_FIFO_BEATS; entry++) begin : g_fifo
    logic                   entry_clk;
    logic                   entry_write;
    logic [ENTRY_BITS-1:0]  stored;

    assign entry_write = fifo_write & (write_pointer[FIFO_INDEX_BITS-1:0] == FIFO_INDEX_BITS'(entry));

    hcb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {meta_skip[LAST_STAGE], meta_last[LAST_STAGE], meta_user[LAST_STAGE], fifo_data};
    end

    assign fifo_entry[entry] = stored;
  end

  assign dec_entry = fifo_entry[dec_index][ENTRY_BITS-2:0];
  assign wb_entry = fifo_entry[wb_index];
  assign {dec_last, dec_user, dec_data} = dec_entry;
  assign {wb_skip, wb_last, wb_user, wb_data} = wb_entry;

  // every beat in flight holds a credit until it is dropped or both streams have sent it
  logic [CREDIT_BITS-1:0] credits;

  assign credit = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      credits <= CREDIT_BITS'(DRAIN_FIFO_BEATS);
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(entry_freed) + CREDIT_BITS'(drop);
    end
  end

endmodule
