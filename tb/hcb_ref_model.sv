package hcb_ref_model;

  import hcb_tb_pkg::*;

  localparam longint NCB_LIMIT = 25344;
  localparam longint E_LIMIT = 101376;
  localparam int PRIOR_BEAT_LIMIT = 396;
  localparam logic [31:0] IDENT_VALUE = 32'h4B48_4342;
  localparam logic [31:0] TIMEOUT_RESET = 32'd1024;

  function automatic byte saturate(int sum);
    if (sum > 127) return 8'sd127;
    if (sum < -127) return -8'sd127;
    return byte'(sum);
  endfunction

  typedef enum int {
    ENTRY_CODEBLOCK,
    ENTRY_REJECTED,
    ENTRY_STATUS
  } entry_kind_t;

  // one prior packet as buffered
  class prior_packet;
    int id;
    beat_t beats[$];
    bit complete = 1'b0;
    bit malformed = 1'b0;
  endclass

  // one packet slot in the output order
  class order_entry;
    entry_kind_t kind;
    int id;
    int index;
    bit misframed = 1'b0;
    int failed_checks = 0;

    // codeblock header
    bit prior_flag = 1'b0;
    int qm;
    longint e;
    longint k0;
    longint ncb;
    longint filler_start;
    longint filler_count;
    longint first_group;
    longint group_count;
    longint kept;
    longint start_index;
    longint rows_length;
    int beats_expected;
    int beats_seen = 0;
    byte value[];

    // prior
    bit prior_late = 1'b0;
    bit prior_settled = 1'b0;
    bit prior_error = 1'b0;
    prior_packet prior;
    int discards = 0;

    // status read, with what was known when its header was accepted
    int address;
    longint ingress_frame_errors;
    logic [31:0] timeout_value;
    logic [31:0] scratch_value;
  endclass

  // one expected egress packet
  class expected_packet;
    logic [15:0] user;
    beat_t beats[$];
    bit on_writeback;
    bit status;
    bit ranged = 1'b0;
    logic [31:0] low;
    logic [31:0] high;
    int entry_index;
  endclass

  class reference_model;

    typedef enum int {
      IDLE,
      IN_CODEBLOCK,
      DROPPING
    } ingress_state_t;

    ingress_state_t state = IDLE;
    order_entry entries[$];
    order_entry current;
    prior_packet packets[$];
    prior_packet open_packet;
    logic [31:0] prior_timeout = TIMEOUT_RESET;
    logic [31:0] scratch = '0;
    longint ingress_frame_errors = 0;
    int late_ids[int];
    bit finished = 1'b0;
    string faults[$];

    expected_packet decoder[$];
    expected_packet writeback[$];

    // counters after the last packet
    longint cb_done = 0;
    longint header_errors = 0;
    longint frame_errors = 0;
    longint prior_errors = 0;
    longint prior_discards = 0;

    function new();
      current = null;
      open_packet = null;
    endfunction

    // the test names the next codeblock with this identifier whose prior packet arrives after its
    // time-out
    function void mark_late(int id);
      late_ids[id] = late_ids.exists(id) ? late_ids[id] + 1 : 1;
    endfunction

    function longint position(order_entry entry, longint index);
      if (entry.filler_count != 0 && index >= entry.filler_start) begin
        return index + entry.filler_count;
      end
      return index;
    endfunction

    // header checks, one bit for each failing check, bit 0 for an unknown kind
    function int check_header(order_entry entry, int kind);
      int failed;
      longint buffer_groups;
      longint range_low;
      longint range_high;
      longint end_index;
      longint end_position;
      bit wraps;
      failed = 0;
      if (kind != 1) failed |= 1;
      if (!(entry.qm inside {1, 2, 4, 6, 8})) failed |= 1 << 1;
      if (entry.ncb > NCB_LIMIT || entry.filler_count > entry.ncb ||
          entry.ncb - entry.filler_count < 64) begin
        failed |= 1 << 2;
      end
      if (entry.filler_count != 0 && entry.filler_start + entry.filler_count > entry.ncb) begin
        failed |= 1 << 3;
      end
      if (entry.k0 >= entry.ncb || (entry.filler_count != 0 && entry.k0 >= entry.filler_start &&
                                    entry.k0 < entry.filler_start + entry.filler_count)) begin
        failed |= 1 << 4;
      end
      if (entry.e == 0 || (entry.qm != 0 && entry.e % entry.qm != 0) || entry.e > E_LIMIT ||
          entry.e > 8 * (entry.ncb - entry.filler_count)) begin
        failed |= 1 << 5;
      end
      buffer_groups = (entry.ncb + 63) / 64;
      if (entry.group_count < 1 || entry.first_group + entry.group_count > buffer_groups) begin
        failed |= 1 << 6;
      end

      // span of this transmission, only meaningful once the fields above hold
      if ((failed & 'h3e) == 0) begin
        range_low = 64 * entry.first_group;
        range_high = 64 * (entry.first_group + entry.group_count) - 1;
        entry.kept = entry.ncb - entry.filler_count;
        entry.start_index = (entry.filler_count != 0 && entry.k0 >= entry.filler_start) ?
                            entry.k0 - entry.filler_count : entry.k0;
        wraps = 1'b1;
        end_position = 0;
        if (entry.e < entry.kept) begin
          end_index = (entry.start_index + entry.e - 1) % entry.kept;
          end_position = position(entry, end_index);
          wraps = end_position < entry.k0;
        end
        if (wraps) begin
          if (entry.first_group != 0 || entry.group_count < buffer_groups) failed |= 1 << 7;
        end else if (entry.k0 < range_low || end_position > range_high) begin
          failed |= 1 << 7;
        end
        if (entry.filler_count != 0 && (entry.filler_start < range_low ||
                                        entry.filler_start + entry.filler_count - 1 > range_high)) begin
          failed |= 1 << 7;
        end
      end
      return failed;
    endfunction

    function void header(beat_t data, bit last);
      int kind;
      order_entry entry;
      kind = int'(data[3:0]);

      // configuration write
      if (kind == 2) begin
        if (!last) begin
          ingress_frame_errors++;
          state = DROPPING;
          return;
        end
        case (data[15:8])
          8'h01: prior_timeout = data[63:32];
          8'h07: scratch = data[63:32];
          default: ;
        endcase
        state = IDLE;
        return;
      end

      // status read
      if (kind == 3) begin
        if (!last) begin
          ingress_frame_errors++;
          state = DROPPING;
          return;
        end
        entry = new();
        entry.kind = ENTRY_STATUS;
        entry.index = entries.size();
        entry.id = int'(data[15:8]);
        entry.address = int'(data[15:8]);
        entry.ingress_frame_errors = ingress_frame_errors;
        entry.timeout_value = prior_timeout;
        entry.scratch_value = scratch;
        entries.push_back(entry);
        state = IDLE;
        return;
      end

      // codeblock or unknown kind
      entry = new();
      entry.index = entries.size();
      entry.id = int'(data[15:8]);
      entry.prior_flag = data[4];
      entry.qm = int'(data[19:16]);
      entry.e = longint'(data[63:32]);
      entry.k0 = longint'(data[95:64]);
      entry.ncb = longint'(data[127:96]);
      entry.filler_start = longint'(data[159:128]);
      entry.filler_count = longint'(data[191:160]);
      entry.first_group = longint'(data[223:192]);
      entry.group_count = longint'(data[255:224]);
      entry.failed_checks = check_header(entry, kind);
      entries.push_back(entry);
      if (entry.failed_checks != 0) begin
        entry.kind = ENTRY_REJECTED;
        entry.prior_flag = 1'b0;
        state = last ? IDLE : DROPPING;
        return;
      end
      entry.kind = ENTRY_CODEBLOCK;
      entry.rows_length = entry.e / entry.qm;
      entry.beats_expected = int'((entry.e + 63) / 64);
      entry.value = new[int'(entry.ncb)];
      foreach (entry.value[index]) entry.value[index] = 0;
      if (entry.prior_flag && late_ids.exists(entry.id) && late_ids[entry.id] > 0) begin
        entry.prior_late = 1'b1;
        late_ids[entry.id]--;
      end
      if (last) begin
        entry.misframed = 1'b1;
        state = IDLE;
        return;
      end
      current = entry;
      state = IN_CODEBLOCK;
    endfunction

    // updates of one beat, in increasing row order
    function void combine(order_entry entry, beat_t data, int beat);
      longint llr_index;
      longint column;
      longint index;
      longint target;
      byte old_value;
      byte update;
      for (int row = 0; row < entry.qm; row++) begin
        for (int lane = 0; lane < 64; lane++) begin
          llr_index = 64 * longint'(beat) + lane;
          if (llr_index >= entry.e) break;
          if (llr_index % entry.qm != row) continue;
          column = llr_index / entry.qm;
          index = (entry.start_index + row * entry.rows_length + column) % entry.kept;
          target = position(entry, index);
          old_value = entry.value[target];
          update = $signed(data[8*lane +: 8]);
          entry.value[target] = saturate(int'(old_value) + int'(update));
        end
      end
    endfunction

    // one beat accepted on s_llr
    function void llr_beat(beat_t data, bit user, bit last);
      if (user) begin
        if (state == IN_CODEBLOCK) current.misframed = 1'b1;
        current = null;
        header(data, last);
        return;
      end
      case (state)
        IDLE: begin
          ingress_frame_errors++;
          if (!last) state = DROPPING;
        end
        DROPPING: begin
          if (last) state = IDLE;
        end
        default: begin
          combine(current, data, current.beats_seen);
          current.beats_seen++;
          if (current.beats_seen == current.beats_expected) begin
            if (!last) begin
              current.misframed = 1'b1;
              state = DROPPING;
            end else begin
              state = IDLE;
            end
            current = null;
          end else if (last) begin
            current.misframed = 1'b1;
            current = null;
            state = IDLE;
          end
        end
      endcase
    endfunction

    function void close_packet();
      packets.push_back(open_packet);
      open_packet = null;
    endfunction

    // one beat accepted on s_prior
    function void prior_beat(beat_t data, logic [8:0] user, bit last);
      if (user[8]) begin
        if (open_packet != null) begin
          open_packet.malformed = 1'b1;
          close_packet();
        end
        open_packet = new();
        open_packet.id = int'(user[7:0]);
      end else if (open_packet == null) begin
        return;
      end else if (open_packet.beats.size() == PRIOR_BEAT_LIMIT) begin
        open_packet.malformed = 1'b1;
        close_packet();
        return;
      end
      open_packet.beats.push_back(data);
      if (last) begin
        open_packet.complete = 1'b1;
        close_packet();
      end
    endfunction

    function bit later_waiter(int index, int id);
      for (int later = index + 1; later < entries.size(); later++) begin
        if (entries[later].kind == ENTRY_CODEBLOCK && entries[later].prior_flag &&
            entries[later].id == id) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // settle every prior in codeblock order by the prior table
    function void settle_priors();
      prior_packet head;
      int timed_out[int];
      if (open_packet != null) close_packet();
      foreach (entries[index]) begin
        order_entry waiting;
        waiting = entries[index];
        if (waiting.kind != ENTRY_CODEBLOCK || !waiting.prior_flag) continue;
        while (!waiting.prior_settled) begin
          if (waiting.prior_late) begin
            waiting.prior_error = 1'b1;
            waiting.prior_settled = 1'b1;
            timed_out[waiting.id] = timed_out.exists(waiting.id) ? timed_out[waiting.id] + 1 : 1;
            break;
          end
          if (packets.size() == 0) begin
            faults.push_back($sformatf("codeblock %0d (entry %0d) waits for a prior that never comes",
                                       waiting.id, index));
            waiting.prior_error = 1'b1;
            waiting.prior_settled = 1'b1;
            break;
          end
          head = packets[0];

          // The next packet with a timed-out identifier is the late one, even when a later
          // codeblock with the same identifier waits now.
          if (timed_out.exists(head.id) && timed_out[head.id] > 0) begin
            timed_out[head.id]--;
            waiting.discards++;
            void'(packets.pop_front());
          end else if (head.id == waiting.id) begin
            if (!head.complete && !head.malformed) begin
              faults.push_back($sformatf("codeblock %0d meets its own unfinished packet", waiting.id));
              waiting.prior_error = 1'b1;
            end else if (!head.malformed && head.beats.size() == waiting.group_count) begin
              waiting.prior = head;
            end else begin
              waiting.prior_error = 1'b1;
              waiting.discards++;
            end
            waiting.prior_settled = 1'b1;
            void'(packets.pop_front());
          end else if (later_waiter(index, head.id)) begin
            waiting.prior_error = 1'b1;
            waiting.prior_settled = 1'b1;
          end else begin
            waiting.discards++;
            void'(packets.pop_front());
          end
        end
      end
    endfunction

    function expected_packet empty_packet(order_entry entry, logic [15:0] user);
      expected_packet packet;
      packet = new();
      packet.user = user;
      packet.beats.push_back('0);
      packet.on_writeback = 1'b1;
      packet.status = 1'b0;
      packet.entry_index = entry.index;
      return packet;
    endfunction

    function expected_packet codeblock_packet(order_entry entry, logic [15:0] user);
      expected_packet packet;
      beat_t beat;
      beat_t prior_beat_data;
      longint target;
      byte prior_llr;
      byte combined;
      packet = new();
      packet.user = user;
      packet.on_writeback = 1'b1;
      packet.status = 1'b0;
      packet.entry_index = entry.index;
      for (int group = 0; group < entry.group_count; group++) begin
        beat = '0;
        prior_beat_data = (entry.prior != null) ? entry.prior.beats[group] : '0;
        for (int lane = 0; lane < 64; lane++) begin
          target = 64 * (entry.first_group + group) + lane;
          if (target >= entry.ncb) begin
            beat[8*lane +: 8] = 8'd0;
          end else if (entry.filler_count != 0 && target >= entry.filler_start &&
                       target < entry.filler_start + entry.filler_count) begin
            beat[8*lane +: 8] = 8'd127;
          end else begin
            prior_llr = $signed(prior_beat_data[8*lane +: 8]);
            combined = entry.value[target];
            beat[8*lane +: 8] = saturate(int'(combined) + int'(prior_llr));
          end
        end
        packet.beats.push_back(beat);
      end
      return packet;
    endfunction

    function expected_packet status_packet(order_entry entry, longint discards_low,
                                           longint discards_high);
      expected_packet packet;
      logic [31:0] value;
      packet = new();
      packet.user = 16'h0100 | 16'(entry.address);
      packet.on_writeback = 1'b0;
      packet.status = 1'b1;
      packet.entry_index = entry.index;
      case (entry.address)
        8'h00: value = IDENT_VALUE;
        8'h01: value = entry.timeout_value;
        8'h02: value = 32'(cb_done);
        8'h03: value = 32'(header_errors);
        8'h04: value = 32'(frame_errors + entry.ingress_frame_errors);
        8'h05: value = 32'(prior_errors);
        8'h06: begin
          value = 32'(discards_low);
          packet.ranged = 1'b1;
          packet.low = 32'(discards_low);
          packet.high = 32'(discards_high);
        end
        8'h07: value = entry.scratch_value;
        default: value = '0;
      endcase
      packet.beats.push_back({480'd0, value});
      return packet;
    endfunction

    // expected egress once every beat of the segment has been given
    function void finish();
      longint discards_total;
      longint discards_before;
      expected_packet packet;
      logic [15:0] user;
      if (finished) return;
      finished = 1'b1;
      settle_priors();
      discards_total = 0;
      foreach (entries[index]) discards_total += entries[index].discards;
      discards_total += packets.size();
      discards_before = 0;
      foreach (entries[index]) begin
        order_entry entry;
        entry = entries[index];
        case (entry.kind)
          ENTRY_STATUS: begin
            packet = status_packet(entry, discards_before, discards_total);
          end
          ENTRY_REJECTED: begin
            user = 16'(entry.id & 8'hff) | 16'h0200;
            packet = empty_packet(entry, user);
            header_errors++;
          end
          default: begin
            user = 16'(entry.id & 8'hff);
            if (entry.prior_error) user |= 16'h0800;
            if (entry.misframed) begin
              user |= 16'h0400;
              packet = empty_packet(entry, user);
              frame_errors++;
            end else begin
              packet = codeblock_packet(entry, user);
            end
            if (entry.prior_error) prior_errors++;
            discards_before += entry.discards;
          end
        endcase
        if (entry.kind != ENTRY_STATUS) cb_done++;
        decoder.push_back(packet);
        if (packet.on_writeback) writeback.push_back(packet);
      end
      prior_discards = discards_before;
      frame_errors += ingress_frame_errors;
    endfunction

  endclass

endpackage
