module hcb_address
  import hcb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // token from ingress
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_end,
  input  logic [3:0]                        beat_qm,
  input  logic                              beat_plain,
  input  logic [GROUP_BITS+5:0]             beat_filler_position,
  input  logic [GROUP_BITS+5:0]             beat_wrap_position,
  input  logic [8*7-1:0]                    beat_row_count,
  input  logic [7:0]                        beat_row_last,
  input  logic [7:0]                        beat_row_stop,
  input  logic                              beat_split,
  input  logic                              beat_hold,
  input  logic [8*2-1:0]                    beat_row_segments,
  input  logic [8*2*7-1:0]                  beat_row_break,
  input  logic [8*2-1:0]                    beat_row_after_filler,
  input  logic [8*(GROUP_BITS+6)-1:0]       beat_row_position,

  // flow control
  input  logic                              queue_hold,
  output logic                              pipe_hold,
  output logic                              delay_load,
  output logic                              rows_load,
  output logic                              pass_advance,

  // word forming in the aligner
  output logic [3:0]                        align_qm,
  output logic [18*3-1:0]                   unit_rotate,
  output logic [7:0]                        row_merge,
  output logic [7:0]                        row_capture,
  output logic [7:0]                        row_capture_trailing,

  // words of the pass, in update order
  output logic                              pass_valid,
  output logic [2:0]                        pass_number,
  output logic [17:0]                       pass_words,
  output logic [18*2-1:0]                   pass_slice,
  output logic [18*5-1:0]                   pass_rank,
  output logic [18*BANK_BITS-1:0]           pass_bank,
  output logic [18*ROW_BITS-1:0]            pass_row,
  output logic [18*WORD_LLRS-1:0]           pass_mask,
  output logic [17:0]                       pass_plain,
  output logic                              pass_marker,
  output logic [SLICES*5-1:0]               pass_marker_rank
);

  localparam int ROWS = 8;
  localparam int WORDS = 18;
  localparam int RING_BITS = GROUP_BITS + 6;
  localparam int WORD_ADDRESS_BITS = GROUP_BITS + 3;

  // row r owns words r T to r T + T - 1, the last of them holding only the row's trailing lanes
  function automatic int words_per_row(input logic [3:0] qm);
    unique case (qm)
      4'd1: return 9;
      4'd2: return 5;
      4'd4: return 3;
      4'd6: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int word_row_of(input int index, input logic [3:0] qm);
    unique case (qm)
      4'd1: return index / 9;
      4'd2: return index / 5;
      4'd4: return index / 3;
      4'd6: return index / 3;
      default: return index / 2;
    endcase
  endfunction

  function automatic int word_anchor_of(input int index, input logic [3:0] qm);
    unique case (qm)
      4'd1: return index % 9;
      4'd2: return index % 5;
      4'd4: return index % 3;
      4'd6: return index % 3;
      default: return index % 2;
    endcase
  endfunction

  function automatic int row_count_of(input logic [3:0] qm);
    unique case (qm)
      4'd1: return 1;
      4'd2: return 2;
      4'd4: return 4;
      4'd6: return 6;
      default: return 8;
    endcase
  endfunction

  // segment of each row in this pass
  logic [2:0] resume_row;
  logic [1:0] resume_segment;
  logic       hold2;
  logic       load2;

  logic [1:0]                   row_segment [ROWS];
  logic                         row_active [ROWS];
  logic                         more_passes;
  logic                         pass_more;
  logic [2:0]                   stop_row;
  logic [6:0]                   seg_start [ROWS];
  logic [6:0]                   seg_first [ROWS];
  logic [6:0]                   seg_after [ROWS];
  logic [2:0]                   seg_rotate [ROWS];
  logic [WORD_ADDRESS_BITS-1:0] seg_word [ROWS];
  logic [1:0]                   group_hash_low [ROWS];
  logic [1:0]                   group_hash_high [ROWS];
  logic [PAIR_BITS-1:0]         group_pair_low [ROWS];
  logic [PAIR_BITS-1:0]         group_pair_high [ROWS];
  logic [ROW_BITS-1:0]          group_row_low [ROWS];
  logic [ROW_BITS-1:0]          group_row_high [ROWS];
  logic                         row_holds [ROWS];
  logic [3:0]                   row_last_anchor [ROWS];
  logic                         held_valid [ROWS];
  logic [WORD_LLRS-1:0]         held_mask [ROWS];

  // a row with a later segment ends the pass; rows behind it wait for the next one
  logic [ROWS-1:0] row_present;
  logic [ROWS-1:0] row_more;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_present[row] = (row < row_count_of(beat_qm)) & (3'(row) >= resume_row);
      row_segment[row] = (3'(row) == resume_row) ? resume_segment : 2'd0;
      row_more[row] = row_present[row] & (row_segment[row] + 2'd1 < beat_row_segments[row*2 +: 2]);
    end
    more_passes = beat_valid & (((resume_row == '0) & (resume_segment == '0)) ? beat_split : pass_more);
    stop_row = 3'd0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (row_more[row]) begin
        stop_row = 3'(row);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      row_active[row] = beat_valid & row_present[row];
      for (int lower = 0; lower < row; lower++) begin
        if (row_more[lower]) begin
          row_active[row] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0]            segments;
      logic [6:0]            count;
      logic [6:0]            break1;
      logic [6:0]            break2;
      logic [6:0]            finish;
      logic [RING_BITS-1:0]  position;
      logic [RING_BITS-1:0]  start_position;
      logic [GROUP_BITS-1:0] group;
      logic [GROUP_BITS-1:0] group_next;
      logic [6:0]            last_index;
      segments = beat_row_segments[row*2 +: 2];
      count = beat_row_count[row*7 +: 7];
      break1 = beat_row_break[row*14 +: 7];
      break2 = beat_row_break[row*14+7 +: 7];
      unique case (row_segment[row])
        2'd1: begin
          seg_start[row] = break1;
          finish = (segments == 2'd2) ? count : break2;
          position = beat_row_after_filler[row*2] ? beat_filler_position : beat_wrap_position;
        end
        2'd2: begin
          seg_start[row] = break2;
          finish = count;
          position = beat_row_after_filler[row*2+1] ? beat_filler_position : beat_wrap_position;
        end
        default: begin
          seg_start[row] = 7'd0;
          finish = (segments == 2'd1) ? count : break1;
          position = beat_row_position[row*RING_BITS +: RING_BITS];
        end
      endcase

      // virtual position of the row's first llr, so that llr i sits at lane (i + rotate) mod 8
      start_position = position - RING_BITS'(seg_start[row]);
      seg_rotate[row] = start_position[2:0];
      seg_word[row] = start_position[RING_BITS-1:3];
      group = seg_word[row][WORD_ADDRESS_BITS-1:3];
      group_next = group + GROUP_BITS'(1);
      group_hash_low[row] = group_hash(group);
      group_hash_high[row] = group_hash(group_next);
      group_pair_low[row] = group_pair(group);
      group_pair_high[row] = group_pair(group_next);
      group_row_low[row] = group_row(group);
      group_row_high[row] = group_row(group_next);
      // lanes of the row's words, counted from lane 0 of its first word
      seg_first[row] = seg_start[row] + 7'(seg_rotate[row]);
      seg_after[row] = finish + 7'(seg_rotate[row]);
      last_index = seg_after[row] - 7'd1;
      row_last_anchor[row] = last_index[6:3];

      row_holds[row] = row_active[row] & (row_segment[row] + 2'd1 == segments) & (finish != seg_start[row])
                       & !beat_row_last[row] & !beat_end & !beat_row_stop[row] & beat_hold
                       & (last_index[2:0] != 3'd7);
    end
  end

  // words of the pass: fields of every row and anchor first, then the layout of the modulation order
  localparam int ANCHORS = 9;

  function automatic int anchors_of_row(input int row);
    return (row == 0) ? 9 : (row == 1) ? 5 : (row < 6) ? 3 : 2;
  endfunction

  logic [WORD_LLRS-1:0] pair_mask [ROWS][ANCHORS];
  logic                 pair_valid [ROWS][ANCHORS];
  logic [1:0]           pair_slice [ROWS][ANCHORS];
  logic [BANK_BITS-1:0] pair_bank [ROWS][ANCHORS];
  logic [ROW_BITS-1:0]  pair_row [ROWS][ANCHORS];
  logic [WORD_LLRS-1:0] held_mask_next [ROWS];
  logic                 merge_next [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      held_mask_next[row] = '0;
      merge_next[row] = (row_segment[row] == 2'd0) & held_valid[row] & !beat_first & row_active[row];
      for (int anchor = 0; anchor < ANCHORS; anchor++) begin
        logic [3:0]           word_low;
        logic                 carry;
        logic [WORD_LLRS-1:0] mask;
        pair_mask[row][anchor] = '0;
        pair_valid[row][anchor] = 1'b0;
        pair_slice[row][anchor] = '0;
        pair_bank[row][anchor] = '0;
        pair_row[row][anchor] = '0;
        if (anchor < anchors_of_row(row)) begin
          for (int lane = 0; lane < WORD_LLRS; lane++) begin
            mask[lane] = (7'(8 * anchor + lane) >= seg_first[row]) & (7'(8 * anchor + lane) < seg_after[row]);
            if ((anchor == 0) & merge_next[row] & (3'(lane) < seg_rotate[row])) begin
              mask[lane] = mask[lane] | held_mask[row][lane];
            end
          end
          if (!row_active[row]) begin
            mask = '0;
          end
          word_low = {1'b0, seg_word[row][2:0]} + 4'(anchor);
          carry = word_low[3];
          pair_mask[row][anchor] = mask;
          pair_valid[row][anchor] = (mask != '0) & !(row_holds[row] & (4'(anchor) == row_last_anchor[row]));
          pair_slice[row][anchor] = word_low[1:0] ^ (carry ? group_hash_high[row] : group_hash_low[row]);
          pair_bank[row][anchor] = {carry ? group_pair_high[row] : group_pair_low[row], word_low[2]};
          pair_row[row][anchor] = carry ? group_row_high[row] : group_row_low[row];
          if (row_holds[row] & (4'(anchor) == row_last_anchor[row])) begin
            held_mask_next[row] = mask;
          end
        end
      end
    end
  end

  logic                 word_valid_next [WORDS];
  logic [1:0]           word_slice_next [WORDS];
  logic [BANK_BITS-1:0] word_bank_next [WORDS];
  logic [ROW_BITS-1:0]  word_row_next [WORDS];
  logic [WORD_LLRS-1:0] word_mask_next [WORDS];

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      int row;
      int anchor;
      row = word_row_of(index, beat_qm);
      anchor = word_anchor_of(index, beat_qm);
      word_valid_next[index] = 1'b0;
      word_slice_next[index] = '0;
      word_bank_next[index] = '0;
      word_row_next[index] = '0;
      word_mask_next[index] = '0;
      for (int pair_row_index = 0; pair_row_index < ROWS; pair_row_index++) begin
        for (int pair_anchor = 0; pair_anchor < ANCHORS; pair_anchor++) begin
          if ((pair_row_index == row) && (pair_anchor == anchor) && (row < row_count_of(beat_qm))) begin
            word_valid_next[index] = pair_valid[pair_row_index][pair_anchor];
            word_slice_next[index] = pair_slice[pair_row_index][pair_anchor];
            word_bank_next[index] = pair_bank[pair_row_index][pair_anchor];
            word_row_next[index] = pair_row[pair_row_index][pair_anchor];
            word_mask_next[index] = pair_mask[pair_row_index][pair_anchor];
          end
        end
      end
    end
  end

  // open word of each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < ROWS; row++) begin
        held_valid[row] <= 1'b0;
        held_mask[row] <= '0;
      end
    end else if (load2) begin
      for (int row = 0; row < ROWS; row++) begin
        if (row_active[row]) begin
          if (row_segment[row] + 2'd1 == beat_row_segments[row*2 +: 2]) begin
            held_valid[row] <= row_holds[row];
            held_mask[row] <= held_mask_next[row];
          end else if (row_segment[row] == 2'd0) begin
            held_valid[row] <= 1'b0;
          end
        end
      end
    end
  end

  // pass pointer
  assign load2 = beat_valid & !hold2;
  assign pipe_hold = hold2 | (beat_valid & more_passes);
  assign delay_load = load2;

  // whether the pass after the next one is needed, kept as a register for the hold
  logic pass_more_next;

  // another row with a later segment, or a third segment of the row that ends this pass
  always_comb begin
    logic [1:0] stop_segments;
    stop_segments = 2'd1;
    for (int row = 0; row < ROWS; row++) begin
      if (3'(row) == stop_row) begin
        stop_segments = beat_row_segments[row*2 +: 2];
      end
    end
    pass_more_next = ((row_more & (row_more - ROWS'(1))) != '0)
                     | ((stop_segments == 2'd3) & (row_segment[stop_row] == 2'd0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_row <= 3'd0;
      resume_segment <= 2'd0;
      pass_more <= 1'b0;
    end else if (load2) begin
      if (more_passes) begin
        resume_row <= stop_row;
        resume_segment <= row_segment[stop_row] + 2'd1;
        pass_more <= pass_more_next;
      end else begin
        resume_row <= 3'd0;
        resume_segment <= 2'd0;
        pass_more <= 1'b0;
      end
    end
  end

  // stage 2 register
  logic                 a_valid;
  logic                 a_marker;
  logic [3:0]           a_qm;
  logic                 a_word_valid [WORDS];
  logic [1:0]           a_slice [WORDS];
  logic [BANK_BITS-1:0] a_bank [WORDS];
  logic [ROW_BITS-1:0]  a_row [WORDS];
  logic [WORD_LLRS-1:0] a_mask [WORDS];
  logic                 a_plain;
  logic [2:0]           a_rotate [ROWS];
  logic [7:0]           a_merge;
  logic [7:0]           a_capture;
  logic [7:0]           a_capture_trailing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!hold2) begin
      a_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      a_marker <= beat_end & !more_passes;
      a_qm <= beat_qm;
      a_word_valid <= word_valid_next;
      a_slice <= word_slice_next;
      a_bank <= word_bank_next;
      a_row <= word_row_next;
      a_mask <= word_mask_next;
      a_plain <= beat_plain;
      a_rotate <= seg_rotate;
      for (int row = 0; row < ROWS; row++) begin
        a_merge[row] <= merge_next[row];
        a_capture[row] <= row_holds[row];
        a_capture_trailing[row] <= 32'(row_last_anchor[row]) == words_per_row(beat_qm) - 1;
      end
    end
  end

  // rank of each word among the words of its slice, and of the entry that carries the marker
  logic [4:0] rank_next [WORDS];
  logic [4:0] slice_total [SLICES];
  logic [2:0] last_pass;
  logic [4:0] marker_rank [SLICES];

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      logic [4:0] count;
      count = '0;
      for (int other = 0; other < index; other++) begin
        count = count + 5'(a_word_valid[other] & (a_slice[other] == a_slice[index]));
      end
      rank_next[index] = count;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [4:0] count;
      count = '0;
      for (int index = 0; index < WORDS; index++) begin
        count = count + 5'(a_word_valid[index] & (a_slice[index] == 2'(slice)));
      end
      slice_total[slice] = count;
    end
    // the marker rides with the slice's last word, or takes an entry alone in a slice without words
    last_pass = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      marker_rank[slice] = (slice_total[slice] != '0) ? slice_total[slice] - 5'd1 : 5'd0;
      if (((slice_total[slice] != '0) | a_marker) && (3'(marker_rank[slice] >> 2) > last_pass)) begin
        last_pass = 3'(marker_rank[slice] >> 2);
      end
    end
  end

  // stage 3 register, kept for as many passes as the busiest slice needs
  logic [2:0] b_last_pass;
  logic       b_more;
  logic       advance;

  assign hold2 = queue_hold | b_more;
  assign advance = !hold2;
  assign rows_load = advance & a_valid;
  assign pass_advance = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_number <= '0;
      b_more <= 1'b0;
      row_capture <= '0;
    end else if (advance) begin
      pass_valid <= a_valid;
      pass_number <= '0;
      b_more <= a_valid & (last_pass != '0);
      row_capture <= a_valid ? a_capture : '0;
    end else if (!queue_hold) begin
      pass_number <= pass_number + 3'd1;
      b_more <= pass_number + 3'd1 != b_last_pass;
    end
  end

  // the word fields are copied inverted, so that both registers are read through the flip-flop's
  // inverted output without an inverter
  logic [BANK_BITS-1:0] pass_bank_n [WORDS];
  logic [ROW_BITS-1:0]  pass_row_n [WORDS];
  logic [WORD_LLRS-1:0] pass_mask_n [WORDS];

  for (genvar index = 0; index < WORDS; index++) begin : g_pass
    assign pass_bank[index*BANK_BITS +: BANK_BITS] = ~pass_bank_n[index];
    assign pass_row[index*ROW_BITS +: ROW_BITS] = ~pass_row_n[index];
    assign pass_mask[index*WORD_LLRS +: WORD_LLRS] = ~pass_mask_n[index];
  end

  always_ff @(posedge clk) begin
    if (advance & a_valid) begin
      b_last_pass <= last_pass;
      align_qm <= a_qm;
      pass_marker <= a_marker;
      row_merge <= a_merge;
      row_capture_trailing <= a_capture_trailing;
      for (int index = 0; index < WORDS; index++) begin
        unit_rotate[index*3 +: 3] <= '0;
        for (int row = 0; row < ROWS; row++) begin
          if (word_row_of(index, a_qm) == row) begin
            unit_rotate[index*3 +: 3] <= a_rotate[row];
          end
        end
      end
      for (int index = 0; index < WORDS; index++) begin
        pass_words[index] <= a_word_valid[index];
        pass_slice[index*2 +: 2] <= a_slice[index];
        pass_rank[index*5 +: 5] <= rank_next[index];
        pass_bank_n[index] <= ~a_bank[index];
        pass_row_n[index] <= ~a_row[index];
        pass_mask_n[index] <= ~a_mask[index];
        pass_plain[index] <= a_plain & (a_mask[index] == '1);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        pass_marker_rank[slice*5 +: 5] <= marker_rank[slice];
      end
    end
  end

endmodule
