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
  input  logic [8*2-1:0]                    beat_row_segments,
  input  logic [8*2*7-1:0]                  beat_row_break,
  input  logic [8*2-1:0]                    beat_row_after_filler,
  input  logic [8*(GROUP_BITS+6)-1:0]       beat_row_position,

  // flow control
  input  logic                              queue_full,
  output logic                              pipe_hold,
  output logic                              delay_load,
  output logic                              rows_load,

  // word forming in the aligner
  output logic [3:0]                        align_qm,
  output logic [12*3-1:0]                   unit_rotate,
  output logic [11:0]                       unit_merge,
  output logic [7:0]                        row_capture,
  output logic [7:0]                        row_capture_unit,
  output logic [SLICES*4*25-1:0]            slot_select,

  // word fields per slice, two rows of four ports
  output logic [SLICES*8-1:0]               slot_valid,
  output logic [SLICES*8*BANK_BITS-1:0]     slot_bank,
  output logic [SLICES*8*ROW_BITS-1:0]      slot_row,
  output logic [SLICES*8*WORD_LLRS-1:0]     slot_mask,
  output logic [SLICES*8-1:0]               slot_plain,
  output logic                              slot_marker
);

  localparam int ROWS = 8;
  localparam int UNITS = 12;
  localparam int CANDIDATES = UNITS + ROWS;
  localparam int RING_BITS = GROUP_BITS + 6;
  localparam int WORD_ADDRESS_BITS = GROUP_BITS + 3;

  function automatic int units_per_row(input logic [3:0] qm);
    unique case (qm)
      4'd1: return 8;
      4'd2: return 4;
      4'd4: return 2;
      4'd6: return 2;
      default: return 1;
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

  // row and anchor of each candidate: units first, then one trailing word per row
  function automatic int candidate_row(input int candidate, input logic [3:0] qm);
    if (candidate >= UNITS) begin
      return candidate - UNITS;
    end
    unique case (qm)
      4'd1: return 0;
      4'd2: return candidate / 4;
      4'd4: return candidate / 2;
      4'd6: return candidate / 2;
      default: return (candidate < ROWS) ? candidate : ROWS - 1;
    endcase
  endfunction

  function automatic int candidate_anchor(input int candidate, input logic [3:0] qm);
    if (candidate >= UNITS) begin
      return units_per_row(qm);
    end
    unique case (qm)
      4'd1: return candidate;
      4'd2: return candidate % 4;
      4'd4: return candidate % 2;
      4'd6: return candidate % 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic candidate_present(input int candidate, input logic [3:0] qm);
    if (candidate >= UNITS) begin
      return (candidate - UNITS) < row_count_of(qm);
    end
    unique case (qm)
      4'd6: return 1'b1;
      default: return candidate < ROWS;
    endcase
  endfunction

  // port of each candidate, chosen so that words w and w + 4 of one group never share a port
  function automatic int port_of(input int candidate);
    return (candidate + candidate / 4) % 4;
  endfunction

  // stage 2: passes over the segments of each row
  logic [2:0] pass_row;
  logic [1:0] pass_segment;
  logic       hold2;
  logic       overflow;
  logic       load2;
  logic       load3;

  logic [1:0]                   row_segment [ROWS];
  logic                         row_active [ROWS];
  logic                         row_more [ROWS];
  logic                         more_passes;
  logic [2:0]                   stop_row;
  logic [6:0]                   seg_start [ROWS];
  logic [6:0]                   seg_length [ROWS];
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

  always_comb begin
    logic stopped;
    stopped = 1'b0;
    more_passes = 1'b0;
    stop_row = 3'd0;
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0] segments;
      segments = (row < row_count_of(beat_qm)) ? beat_row_segments[row*2 +: 2] : 2'd1;
      row_segment[row] = (3'(row) == pass_row) ? pass_segment : 2'd0;
      row_active[row] = beat_valid & (3'(row) >= pass_row) & !stopped & (row < row_count_of(beat_qm));
      row_more[row] = row_active[row] & (row_segment[row] + 2'd1 < segments);
      if (row_more[row] & !stopped) begin
        stopped = 1'b1;
        more_passes = 1'b1;
        stop_row = 3'(row);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [1:0]           segments;
      logic [6:0]           count;
      logic [6:0]           break1;
      logic [6:0]           break2;
      logic [6:0]           finish;
      logic [RING_BITS-1:0] position;
      logic [RING_BITS-1:0] start_position;
      logic [GROUP_BITS-1:0] group;
      logic [GROUP_BITS-1:0] group_next;
      logic [6:0]           last_index;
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
      seg_length[row] = finish - seg_start[row];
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
      last_index = seg_start[row] + seg_length[row] - 7'd1 + 7'(seg_rotate[row]);
      row_last_anchor[row] = last_index[6:3];
      row_holds[row] = row_active[row] & (row_segment[row] + 2'd1 == segments) & (seg_length[row] != 7'd0)
                       & !beat_row_last[row] & !beat_end & !beat_row_stop[row] & (last_index[2:0] != 3'd7);
    end
  end

  // anchored words: one per unit, and one behind the last unit of each row
  logic                  cand_valid [CANDIDATES];
  logic [1:0]            cand_slice [CANDIDATES];
  logic [BANK_BITS-1:0]  cand_bank [CANDIDATES];
  logic [ROW_BITS-1:0]   cand_row [CANDIDATES];
  logic [WORD_LLRS-1:0]  cand_mask [CANDIDATES];
  logic                  cand_plain [CANDIDATES];
  logic [WORD_LLRS-1:0]  held_mask_next [ROWS];
  logic [2:0]            unit_rotate_next [UNITS];
  logic                  unit_merge_next [UNITS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      held_mask_next[row] = '0;
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic [2:0] row;
      int anchor;
      logic [9:0] low;
      logic [9:0] high;
      logic [3:0] word_low;
      logic       carry;
      logic       merge;
      logic       present;
      logic [WORD_LLRS-1:0] mask;
      row = 3'(candidate_row(candidate, beat_qm));
      anchor = candidate_anchor(candidate, beat_qm);
      present = candidate_present(candidate, beat_qm);
      low = 10'(seg_start[row]) + 10'(seg_rotate[row]) - 10'(8 * anchor);
      high = low + 10'(seg_length[row]);
      merge = (anchor == 0) & (row_segment[row] == 2'd0) & held_valid[row] & !beat_first;
      for (int lane = 0; lane < WORD_LLRS; lane++) begin
        mask[lane] = ($signed(10'(lane)) >= $signed(low)) & ($signed(10'(lane)) < $signed(high));
        if (merge & (3'(lane) < seg_rotate[row])) begin
          mask[lane] = mask[lane] | held_mask[row][lane];
        end
      end
      if (!present | !row_active[row]) begin
        mask = '0;
      end
      word_low = {1'b0, seg_word[row][2:0]} + 4'(anchor);
      carry = word_low[3];
      cand_slice[candidate] = word_low[1:0] ^ (carry ? group_hash_high[row] : group_hash_low[row]);
      cand_bank[candidate] = {carry ? group_pair_high[row] : group_pair_low[row], word_low[2]};
      cand_row[candidate] = carry ? group_row_high[row] : group_row_low[row];
      cand_mask[candidate] = mask;
      cand_plain[candidate] = beat_plain & (mask == '1);
      cand_valid[candidate] = (mask != '0) & !(row_holds[row] & (4'(anchor) == row_last_anchor[row]));
      if (row_holds[row] & (4'(anchor) == row_last_anchor[row])) begin
        held_mask_next[row] = mask;
      end
      if (candidate < UNITS) begin
        unit_rotate_next[candidate] = seg_rotate[row];
        unit_merge_next[candidate] = merge & present & row_active[row];
      end
    end
  end

  // held word state of each row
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_row <= 3'd0;
      pass_segment <= 2'd0;
    end else if (load2) begin
      if (more_passes) begin
        pass_row <= stop_row;
        pass_segment <= row_segment[stop_row] + 2'd1;
      end else begin
        pass_row <= 3'd0;
        pass_segment <= 2'd0;
      end
    end
  end

  // stage 2 register
  logic                  r2_valid;
  logic                  r2_marker;
  logic [3:0]            r2_qm;
  logic                  r2_valid_cand [CANDIDATES];
  logic [1:0]            r2_slice [CANDIDATES];
  logic [BANK_BITS-1:0]  r2_bank [CANDIDATES];
  logic [ROW_BITS-1:0]   r2_row [CANDIDATES];
  logic [WORD_LLRS-1:0]  r2_mask [CANDIDATES];
  logic                  r2_plain [CANDIDATES];
  logic [2:0]            r2_rotate [UNITS];
  logic                  r2_merge [UNITS];
  logic [7:0]            r2_capture;
  logic [7:0]            r2_capture_unit;

  // a pass that did not fit is sorted again from this copy, so that the hold is a register
  logic                  replay;
  logic                  shadow_marker;
  logic [3:0]            shadow_qm;
  logic                  shadow_valid_cand [CANDIDATES];
  logic [1:0]            shadow_slice [CANDIDATES];
  logic [BANK_BITS-1:0]  shadow_bank [CANDIDATES];
  logic [ROW_BITS-1:0]   shadow_row [CANDIDATES];
  logic [WORD_LLRS-1:0]  shadow_mask [CANDIDATES];
  logic                  shadow_plain [CANDIDATES];
  logic [2:0]            shadow_rotate [UNITS];
  logic                  shadow_merge [UNITS];
  logic [7:0]            shadow_capture;
  logic [7:0]            shadow_capture_unit;

  logic                  sort_valid;
  logic                  sort_marker;
  logic [3:0]            sort_qm;
  logic                  sort_valid_cand [CANDIDATES];
  logic [1:0]            sort_slice [CANDIDATES];
  logic [BANK_BITS-1:0]  sort_bank [CANDIDATES];
  logic [ROW_BITS-1:0]   sort_row [CANDIDATES];
  logic [WORD_LLRS-1:0]  sort_mask [CANDIDATES];
  logic                  sort_plain [CANDIDATES];
  logic [2:0]            sort_rotate [UNITS];
  logic                  sort_merge [UNITS];
  logic [7:0]            sort_capture;
  logic [7:0]            sort_capture_unit;

  assign sort_valid = replay | r2_valid;
  assign sort_marker = replay ? shadow_marker : r2_marker;
  assign sort_qm = replay ? shadow_qm : r2_qm;
  assign sort_valid_cand = replay ? shadow_valid_cand : r2_valid_cand;
  assign sort_slice = replay ? shadow_slice : r2_slice;
  assign sort_bank = replay ? shadow_bank : r2_bank;
  assign sort_row = replay ? shadow_row : r2_row;
  assign sort_mask = replay ? shadow_mask : r2_mask;
  assign sort_plain = replay ? shadow_plain : r2_plain;
  assign sort_rotate = replay ? shadow_rotate : r2_rotate;
  assign sort_merge = replay ? shadow_merge : r2_merge;
  assign sort_capture = replay ? shadow_capture : r2_capture;
  assign sort_capture_unit = replay ? shadow_capture_unit : r2_capture_unit;

  always_ff @(posedge clk) begin
    if (load3) begin
      shadow_marker <= sort_marker;
      shadow_qm <= sort_qm;
      shadow_valid_cand <= sort_valid_cand;
      shadow_slice <= sort_slice;
      shadow_bank <= sort_bank;
      shadow_row <= sort_row;
      shadow_mask <= sort_mask;
      shadow_plain <= sort_plain;
      shadow_rotate <= sort_rotate;
      shadow_merge <= sort_merge;
      shadow_capture <= sort_capture;
      shadow_capture_unit <= sort_capture_unit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (!hold2) begin
      r2_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      r2_marker <= beat_end & !more_passes;
      r2_qm <= beat_qm;
      r2_valid_cand <= cand_valid;
      r2_slice <= cand_slice;
      r2_bank <= cand_bank;
      r2_row <= cand_row;
      r2_mask <= cand_mask;
      r2_plain <= cand_plain;
      r2_rotate <= unit_rotate_next;
      r2_merge <= unit_merge_next;
      for (int row = 0; row < ROWS; row++) begin
        r2_capture[row] <= row_holds[row];
        r2_capture_unit[row] <= 32'(row_last_anchor[row]) == units_per_row(beat_qm) - 1;
      end
    end
  end

  // stage 3: place each word in row 0 or 1 of its slice at its port
  logic [CANDIDATES-1:0] done;
  logic [CANDIDATES-1:0] live;
  logic [CANDIDATES-1:0] place0;
  logic [CANDIDATES-1:0] place1;

  function automatic logic earlier(input int first, input int second, input logic [3:0] qm);
    int first_row;
    int second_row;
    int first_anchor;
    int second_anchor;
    first_row = candidate_row(first, qm);
    first_anchor = candidate_anchor(first, qm);
    second_row = candidate_row(second, qm);
    second_anchor = candidate_anchor(second, qm);
    return (first_row < second_row) | ((first_row == second_row) & (first_anchor < second_anchor));
  endfunction

  logic [CANDIDATES-1:0] eligible;
  logic [2:0]            rank [CANDIDATES];

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      live[candidate] = sort_valid & sort_valid_cand[candidate] & !done[candidate];
    end

    // row 0: the first four words of a slice whose bank is not used by an earlier word
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic bank_taken;
      bank_taken = 1'b0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != candidate && earlier(other, candidate, sort_qm) && live[other]
            && sort_slice[other] == sort_slice[candidate] && sort_bank[other] == sort_bank[candidate]) begin
          bank_taken = 1'b1;
        end
      end
      eligible[candidate] = live[candidate] & !bank_taken;
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic [2:0] count;
      count = 3'd0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != candidate && earlier(other, candidate, sort_qm) && eligible[other]
            && sort_slice[other] == sort_slice[candidate] && count != 3'd4) begin
          count = count + 3'd1;
        end
      end
      rank[candidate] = count;
      place0[candidate] = eligible[candidate] & (count != 3'd4);
    end

    // row 1: the rest, each at its own port
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic port_taken;
      logic bank_taken;
      port_taken = 1'b0;
      bank_taken = 1'b0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != candidate && earlier(other, candidate, sort_qm) && live[other] && !place0[other]
            && sort_slice[other] == sort_slice[candidate]) begin
          if (port_of(other) == port_of(candidate)) begin
            port_taken = 1'b1;
          end
          if (sort_bank[other] == sort_bank[candidate]) begin
            bank_taken = 1'b1;
          end
        end
      end
      place1[candidate] = live[candidate] & !place0[candidate] & !port_taken & !bank_taken;
    end
  end

  assign overflow = |(live & ~place0 & ~place1);
  assign hold2 = queue_full | replay;
  assign load3 = !queue_full;
  assign rows_load = load3 & !replay & r2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      replay <= 1'b0;
    end else if (load3) begin
      replay <= sort_valid & overflow;
      done <= (sort_valid & overflow) ? done | place0 | place1 : '0;
    end
  end

  // slot contents: row 0 slots choose among all candidates, row 1 slots among the five of their port
  logic [SLICES*4*25-1:0]          select_next;
  logic [SLICES*8-1:0]             valid_next;
  logic [SLICES*8*BANK_BITS-1:0]   bank_next;
  logic [SLICES*8*ROW_BITS-1:0]    row_next;
  logic [SLICES*8*WORD_LLRS-1:0]   mask_next;
  logic [SLICES*8-1:0]             plain_next;

  always_comb begin
    select_next = '0;
    valid_next = '0;
    bank_next = '0;
    row_next = '0;
    mask_next = '0;
    plain_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int level = 0; level < 2; level++) begin
        for (int port = 0; port < WRITE_PORTS; port++) begin
          int slot;
          int choice;
          slot = slice * 8 + level * 4 + port;
          choice = 0;
          for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            logic hit;
            hit = 1'b0;
            if (level == 0) begin
              hit = place0[candidate] & (sort_slice[candidate] == 2'(slice)) & (rank[candidate] == 3'(port));
              select_next[(slice*4 + port)*20 + candidate] = hit;
            end else if (port_of(candidate) == port) begin
              hit = place1[candidate] & (sort_slice[candidate] == 2'(slice));
              select_next[SLICES*4*20 + (slice*4 + port)*5 + choice] = hit;
              choice++;
            end
            if (hit) begin
              valid_next[slot] = 1'b1;
              bank_next[slot*BANK_BITS +: BANK_BITS] = bank_next[slot*BANK_BITS +: BANK_BITS] | sort_bank[candidate];
              row_next[slot*ROW_BITS +: ROW_BITS] = row_next[slot*ROW_BITS +: ROW_BITS] | sort_row[candidate];
              mask_next[slot*WORD_LLRS +: WORD_LLRS] = mask_next[slot*WORD_LLRS +: WORD_LLRS] | sort_mask[candidate];
              plain_next[slot] = plain_next[slot] | sort_plain[candidate];
            end
          end
        end
      end
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_marker <= 1'b0;
      row_capture <= '0;
    end else if (load3) begin
      slot_valid <= sort_valid ? valid_next : '0;
      slot_marker <= sort_valid & sort_marker & !overflow;
      row_capture <= (sort_valid & !overflow) ? sort_capture : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load3 & sort_valid) begin
      align_qm <= sort_qm;
      slot_select <= select_next;
      slot_bank <= bank_next;
      slot_row <= row_next;
      slot_mask <= mask_next;
      slot_plain <= plain_next;
      row_capture_unit <= sort_capture_unit;
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_rotate[unit*3 +: 3] <= sort_rotate[unit];
        unit_merge[unit] <= sort_merge[unit];
      end
    end
  end

endmodule
