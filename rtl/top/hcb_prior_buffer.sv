module hcb_prior_buffer
  import hcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // prior stream
  input  logic [BEAT_BITS-1:0]        s_prior_tdata,
  input  logic                        s_prior_tvalid,
  output logic                        s_prior_tready,
  input  logic                        s_prior_tlast,
  input  logic [PRIOR_USER_BITS-1:0]  s_prior_tuser,

  // codeblock headers with the prior flag, from the port until the grant
  input  logic                        header_arrived,
  input  logic [ID_BITS-1:0]          header_arrived_id,
  input  logic                        prior_cancel,

  // accepted codeblocks with the prior flag, in order
  input  logic                        prior_push,
  input  logic [ID_BITS-1:0]          prior_push_id,
  input  logic [RANGE_BITS-1:0]       prior_push_groups,

  // settled priors, in the same order
  output logic                        outcome_valid,
  output logic                        outcome_ok,
  input  logic                        outcome_take,

  // beats of matched packets, in the same order
  output logic                        beat_valid,
  output logic [BEAT_BITS-1:0]        beat_data,
  input  logic                        beat_take,

  // time-out of the oldest codeblock
  input  logic                        timeout_run,
  input  logic [31:0]                 prior_timeout,

  output logic                        prior_discard
);

  localparam int ROWS = PRIOR_BUFFER_BEATS / 2;
  localparam int ROW_INDEX_BITS = $clog2(ROWS);
  localparam int ROW_DATA_BITS = 2 * BEAT_BITS;
  localparam int MACROS = ROW_DATA_BITS / 256;
  localparam int SLOTS = TRACKER_ENTRIES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // rows are written on edges with write_phase high and read on the others
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // port register
  logic                        accept;
  logic                        port_valid;
  logic [BEAT_BITS-1:0]        port_data;
  logic                        port_last;
  logic [PRIOR_USER_BITS-1:0]  port_user;
  logic                        port_clk;
  logic                        port_move;
  logic                        input_hold;

  assign accept = s_prior_tvalid & s_prior_tready;
  assign port_move = port_valid & !input_hold;

  hcb_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_prior_tdata;
    port_last <= s_prior_tlast;
    port_user <= s_prior_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept | (port_valid & input_hold);
    end
  end

  // packet framing, as each beat moves to the input register
  logic                   start;
  logic                   in_packet;
  logic [RANGE_BITS-1:0]  packet_beats;
  logic [ID_BITS-1:0]     packet_id;
  logic                   continues;
  logic                   overflow;
  logic                   keep;
  logic                   beat_odd;
  logic                   completes;
  logic                   cut;

  assign start = port_user[PRIOR_USER_START_BIT];
  assign continues = in_packet & !start;
  assign overflow = continues & (packet_beats == RANGE_BITS'(RANGE_GROUPS_MAX));
  assign keep = port_move & (start | (continues & !overflow));
  assign beat_odd = !start & packet_beats[0];
  assign completes = beat_odd | port_last;
  assign cut = port_move & in_packet & (start | overflow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_beats <= '0;
    end else if (port_move) begin
      if (start) begin
        in_packet <= !port_last;
        packet_beats <= RANGE_BITS'(1);
      end else if (overflow) begin
        in_packet <= 1'b0;
      end else if (continues) begin
        in_packet <= !port_last;
        packet_beats <= packet_beats + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_move & start) begin
      packet_id <= port_user[ID_BITS-1:0];
    end
  end

  // input register, held for one cycle when its row must wait for a write edge
  logic                   input_valid;
  logic [BEAT_BITS-1:0]   input_data;
  logic                   input_start;
  logic                   input_odd;
  logic                   input_completes;
  logic                   input_last;
  logic [ID_BITS-1:0]     input_id;
  logic [RANGE_BITS-1:0]  input_beats;
  logic                   input_clk;
  logic                   row_write;

  assign row_write = input_valid & input_completes & write_phase;
  assign input_hold = input_valid & input_completes & !write_phase;

  hcb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= keep | input_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      input_start <= start;
      input_odd <= beat_odd;
      input_completes <= completes;
      input_last <= port_last;
      input_id <= start ? port_user[ID_BITS-1:0] : packet_id;
      input_beats <= start ? RANGE_BITS'(1) : packet_beats + 1'b1;
    end
  end

  // even beat waiting for its partner
  logic                   even_clk;
  logic [BEAT_BITS-1:0]   even_data;

  hcb_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (input_valid & !input_completes),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= input_data;
  end

  // rows of the packet being received
  logic [ROW_INDEX_BITS-1:0]  write_row;
  logic [ROW_INDEX_BITS-1:0]  packet_rows;
  logic [ROW_INDEX_BITS-1:0]  packet_rows_next;

  always_comb begin
    packet_rows_next = packet_rows;
    if (input_valid & !input_hold) begin
      if (input_start) begin
        packet_rows_next = ROW_INDEX_BITS'(row_write);
      end else begin
        packet_rows_next = packet_rows + ROW_INDEX_BITS'(row_write);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      packet_rows <= '0;
    end else begin
      if (row_write) begin
        write_row <= write_row + 1'b1;
      end
      packet_rows <= packet_rows_next;
    end
  end

  // packet list: pushed whole, decided in order, freed in order
  logic [SLOT_BITS:0]         push_pointer;
  logic [SLOT_BITS:0]         decide_pointer;
  logic [SLOT_BITS:0]         free_pointer;
  logic                       list_push;
  logic [ID_BITS-1:0]         list_id_in;
  logic [RANGE_BITS-1:0]      list_beats_in;
  logic [ROW_INDEX_BITS-1:0]  list_rows_in;
  logic                       list_bad_in;
  logic [ID_BITS-1:0]         list_id [SLOTS];
  logic [RANGE_BITS-1:0]      list_beats [SLOTS];
  logic [ROW_INDEX_BITS-1:0]  list_rows [SLOTS];
  logic [SLOTS-1:0]           list_bad;
  logic [SLOTS-1:0]           list_ok;
  logic                       good_push;

  // a cut is seen at the port, a whole packet once its last row is written
  assign good_push = row_write & input_last;
  assign list_push = cut | good_push;
  assign list_id_in = cut ? packet_id : input_id;
  assign list_beats_in = cut ? packet_beats : input_beats;
  assign list_rows_in = packet_rows_next;
  assign list_bad_in = cut;

  always_ff @(posedge clk) begin
    if (list_push) begin
      list_id[push_pointer[SLOT_BITS-1:0]] <= list_id_in;
      list_beats[push_pointer[SLOT_BITS-1:0]] <= list_beats_in;
      list_rows[push_pointer[SLOT_BITS-1:0]] <= list_rows_in;
      list_bad[push_pointer[SLOT_BITS-1:0]] <= list_bad_in;
    end
  end

  // waiting codeblocks
  logic [ID_BITS-1:0]     queue_id [SLOTS];
  logic [RANGE_BITS-1:0]  queue_groups [SLOTS];
  logic [SLOTS-1:0]       queue_valid;
  logic [SLOT_BITS-1:0]   queue_head;
  logic [SLOT_BITS-1:0]   queue_tail;
  logic                   queue_pop;

  always_ff @(posedge clk) begin
    if (prior_push) begin
      queue_id[queue_tail] <= prior_push_id;
      queue_groups[queue_tail] <= prior_push_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (prior_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      for (int index = 0; index < SLOTS; index++) begin
        if (prior_push & (queue_tail == SLOT_BITS'(index))) begin
          queue_valid[index] <= 1'b1;
        end else if (queue_pop & (queue_head == SLOT_BITS'(index))) begin
          queue_valid[index] <= 1'b0;
        end
      end
    end
  end

  // header between the port and its grant, at most one because ingress waits for each grant
  logic               arriving;
  logic [ID_BITS-1:0] arriving_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else if (header_arrived) begin
      arriving <= 1'b1;
    end else if (prior_push | prior_cancel) begin
      arriving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_arrived) begin
      arriving_id <= header_arrived_id;
    end
  end

  // time-out
  logic [31:0] timeout_count;
  logic        timeout_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
      timeout_hit <= 1'b0;
    end else begin
      if (timeout_run) begin
        timeout_count <= timeout_count + 32'd1;
      end else begin
        timeout_count <= '0;
      end
      timeout_hit <= timeout_run & (timeout_count >= prior_timeout);
    end
  end

  // decision in three steps: load the heads, evaluate, apply
  localparam logic [1:0] STEP_LOAD = 2'd0;
  localparam logic [1:0] STEP_EVALUATE = 2'd1;
  localparam logic [1:0] STEP_APPLY = 2'd2;

  logic [1:0]             step;
  logic                   packet_ready;
  logic [ID_BITS-1:0]     packet_head_id;
  logic [RANGE_BITS-1:0]  packet_head_beats;
  logic                   packet_head_bad;
  logic                   waiting;
  logic [ID_BITS-1:0]     waiting_id;
  logic [RANGE_BITS-1:0]  waiting_groups;
  logic [SLOTS-1:0]       later_match;
  logic                   later;
  logic                   same_id;
  logic                   length_ok;
  logic                   decide_use;
  logic                   decide_refuse;
  logic                   decide_keep;
  logic                   decide_discard;
  logic                   decide_expire;
  logic                   apply_settle;
  logic                   apply_ok;
  logic                   apply_discard;
  logic                   apply_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_LOAD;
    end else if (step == STEP_APPLY) begin
      step <= STEP_LOAD;
    end else begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LOAD) begin
      packet_ready <= decide_pointer != push_pointer;
      packet_head_id <= list_id[decide_pointer[SLOT_BITS-1:0]];
      packet_head_beats <= list_beats[decide_pointer[SLOT_BITS-1:0]];
      packet_head_bad <= list_bad[decide_pointer[SLOT_BITS-1:0]];
      waiting <= queue_valid[queue_head];
      waiting_id <= queue_id[queue_head];
      waiting_groups <= queue_groups[queue_head];
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_later
    assign later_match[index] = queue_valid[index] & (queue_head != SLOT_BITS'(index)) & (queue_id[index] == packet_head_id);
  end

  assign later = (|later_match) | (arriving & (arriving_id == packet_head_id)) | (header_arrived & (header_arrived_id == packet_head_id));
  assign same_id = packet_head_id == waiting_id;
  assign length_ok = (packet_head_beats == waiting_groups) & !packet_head_bad;
  assign decide_use = packet_ready & waiting & same_id & length_ok;
  assign decide_refuse = packet_ready & waiting & same_id & !length_ok;
  assign decide_keep = packet_ready & waiting & !same_id & later;
  assign decide_discard = packet_ready & waiting & !same_id & !later;
  // late packets of timed-out codeblocks are dropped when they arrive, even with no codeblock waiting. A
  // record is kept for each such codeblock until its packet arrives, and while every record is held the
  // waiting codeblock does not time out, so that no late packet ever meets the other rows of the table.
  localparam int EXPIRED = 16;

  logic [EXPIRED-1:0]     expired;
  logic [ID_BITS-1:0]     expired_id [EXPIRED];
  logic [EXPIRED-1:0]     expired_match;
  logic [EXPIRED-1:0]     expired_first;
  logic [EXPIRED-1:0]     expired_free;
  logic [EXPIRED-1:0]     expired_next;
  logic                   decide_late;
  logic                   apply_late;
  logic [EXPIRED-1:0]     apply_late_entry;

  for (genvar index = 0; index < EXPIRED; index++) begin : g_expired
    assign expired_match[index] = expired[index] & (expired_id[index] == packet_head_id);
  end

  // an identifier that timed out twice has two records, and each late packet ends one
  assign expired_first = expired_match & ~(expired_match - EXPIRED'(1));
  assign decide_late = packet_ready & (|expired_match);

  // the first free record takes the next time-out
  assign expired_free = ~expired;
  assign expired_next = expired_free & ~(expired_free - EXPIRED'(1));
  assign decide_expire = !packet_ready & waiting & timeout_hit & (|expired_free);

  logic apply_drop;
  logic drop_now;
  logic settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_settle <= 1'b0;
      apply_ok <= 1'b0;
      apply_discard <= 1'b0;
      apply_drop <= 1'b0;
      apply_late <= 1'b0;
      apply_late_entry <= '0;
    end else if (step == STEP_EVALUATE) begin
      apply_settle <= decide_use | decide_refuse | decide_keep | decide_expire;
      apply_ok <= decide_use;
      apply_discard <= decide_refuse;
      apply_drop <= decide_discard;
      apply_late <= decide_late;
      apply_late_entry <= decide_late ? expired_first : '0;
    end else begin
      apply_settle <= 1'b0;
      apply_ok <= 1'b0;
      apply_discard <= 1'b0;
      apply_drop <= 1'b0;
      apply_late <= 1'b0;
      apply_late_entry <= '0;
    end
  end

  // a record stays until its late packet is dropped
  logic [EXPIRED-1:0] apply_expire_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_expire_entry <= '0;
    end else begin
      apply_expire_entry <= ((step == STEP_EVALUATE) & decide_expire) ? expired_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      expired <= (expired | apply_expire_entry) & ~apply_late_entry;
    end
  end

  for (genvar index = 0; index < EXPIRED; index++) begin : g_expired_id
    always_ff @(posedge clk) begin
      if (apply_expire_entry[index]) begin
        expired_id[index] <= waiting_id;
      end
    end
  end

  // a header taken at the port during the decision still saves its packet, unless the packet is late
  assign drop_now = apply_late | (apply_drop & !(header_arrived & (header_arrived_id == packet_head_id)));
  assign apply_advance = apply_ok | apply_discard | drop_now;

  // a late packet is dropped whatever the other rules decided, and the waiting codeblock keeps waiting. The
  // override is applied here rather than in the decision to keep the record match off the decision paths.
  assign settle = apply_settle & !apply_late;
  assign queue_pop = settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_discard <= 1'b0;
    end else begin
      prior_discard <= apply_discard | drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_advance) begin
      list_ok[decide_pointer[SLOT_BITS-1:0]] <= apply_ok & !apply_late;
    end
  end

  // settled priors
  logic [SLOTS-1:0]    outcome_bits;
  logic [SLOT_BITS:0]  outcome_head;
  logic [SLOT_BITS:0]  outcome_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_head <= '0;
      outcome_tail <= '0;
    end else begin
      if (settle) begin
        outcome_tail <= outcome_tail + 1'b1;
      end
      if (outcome_take) begin
        outcome_head <= outcome_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settle) begin
      outcome_bits[outcome_tail[SLOT_BITS-1:0]] <= apply_ok;
    end
  end

  assign outcome_valid = outcome_head != outcome_tail;
  assign outcome_ok = outcome_bits[outcome_head[SLOT_BITS-1:0]];

  // read or free the oldest decided packet
  logic                       free_decided;
  logic [ROW_INDEX_BITS-1:0]  free_rows;
  logic                       free_odd;
  logic                       free_ok;
  logic [ROW_INDEX_BITS-1:0]  tail_row;
  logic [ROW_INDEX_BITS-1:0]  read_count;
  logic                       read_last;
  logic                       read_go;
  logic                       drop_go;
  logic                       packet_done;
  logic                       slot_free;

  assign free_decided = free_pointer != decide_pointer;
  assign free_rows = list_rows[free_pointer[SLOT_BITS-1:0]];
  assign free_odd = list_beats[free_pointer[SLOT_BITS-1:0]][0];
  assign free_ok = list_ok[free_pointer[SLOT_BITS-1:0]];
  assign read_last = read_count == free_rows - 1'b1;
  assign read_go = free_decided & free_ok & !write_phase & slot_free;
  assign drop_go = free_decided & !free_ok;
  assign packet_done = drop_go | (read_go & read_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
      decide_pointer <= '0;
      push_pointer <= '0;
      tail_row <= '0;
      read_count <= '0;
    end else begin
      if (list_push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (apply_advance) begin
        decide_pointer <= decide_pointer + 1'b1;
      end
      if (packet_done) begin
        free_pointer <= free_pointer + 1'b1;
        tail_row <= tail_row + free_rows;
        read_count <= '0;
      end else if (read_go) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  // macro access
  logic                        ram_enable;
  logic [ROW_INDEX_BITS-1:0]   ram_address;
  logic [ROW_DATA_BITS-1:0]    ram_write_data;
  logic [ROW_DATA_BITS-1:0]    ram_read_data;

  assign ram_enable = row_write | read_go;
  assign ram_address = row_write ? write_row : tail_row + read_count;
  assign ram_write_data = {input_data, input_odd ? even_data : input_data};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    hcb_prior_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (row_write),
      .address    (ram_address),
      .write_data (ram_write_data[256*macro +: 256]),
      .read_data  (ram_read_data[256*macro +: 256])
    );
  end

  // two row slots between the macros and readout
  logic                      read_pending;
  logic                      read_slot;
  logic [1:0]                read_beats;
  logic                      fill_slot;
  logic                      take_slot;
  logic [1:0]                slot_beats [2];
  logic [ROW_DATA_BITS-1:0]  slot_data [2];
  logic                      take_half;

  assign slot_free = slot_beats[fill_slot] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        fill_slot <= !fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_slot <= fill_slot;
      read_beats <= {!(read_last & free_odd), 1'b1};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                      slot_clk;
    logic [ROW_DATA_BITS-1:0]  stored;

    hcb_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending & (read_slot == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    // the macro output goes straight into the slot
    always_ff @(posedge slot_clk) begin
      stored <= ram_read_data;
    end

    assign slot_data[slot] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_beats[slot] <= 2'b00;
      end else if (read_pending & (read_slot == 1'(slot))) begin
        slot_beats[slot] <= read_beats;
      end else if (beat_take & (take_slot == 1'(slot))) begin
        slot_beats[slot][take_half] <= 1'b0;
      end
    end
  end

  assign take_half = !slot_beats[take_slot][0];
  assign beat_valid = slot_beats[take_slot] != 2'b00;
  assign beat_data = slot_data[take_slot][BEAT_BITS*take_half +: BEAT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_slot <= 1'b0;
    end else if (beat_take & (take_half | !slot_beats[take_slot][1])) begin
      take_slot <= !take_slot;
    end
  end

  // flow control, with room for the beats already on their way
  localparam int ROW_MARGIN = 4;
  localparam int SLOT_MARGIN = 4;

  logic [ROW_INDEX_BITS:0]  rows_used;
  logic [SLOT_BITS:0]       slots_used;
  logic                     hold_next;

  assign slots_used = push_pointer - free_pointer;
  // the port register must stay free while the input register holds
  assign hold_next = keep & completes & write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_used <= '0;
      s_prior_tready <= 1'b0;
    end else begin
      rows_used <= rows_used + (ROW_INDEX_BITS+1)'(row_write) - (packet_done ? (ROW_INDEX_BITS+1)'(free_rows) : '0);
      s_prior_tready <= !hold_next & (rows_used <= (ROW_INDEX_BITS+1)'(ROWS - ROW_MARGIN)) & (slots_used <= (SLOT_BITS+1)'(SLOTS - SLOT_MARGIN));
    end
  end

endmodule
