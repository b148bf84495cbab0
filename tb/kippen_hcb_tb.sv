module kippen_hcb_tb;

  import hcb_tb_pkg::*;
  import hcb_ref_model::*;

  localparam int SLIP_LIMIT = 16;
  localparam int WRITE_LATENCY = 10;
  localparam int EARLY_DECODE_LATENCY = 20;
  localparam int RESET_CYCLES = 8;
  localparam int PRIOR_READY_CYCLES = 8;
  localparam int LLR_READY_CYCLES = 300;
  localparam int TRACKER_ENTRIES = 32;
  localparam int HEADER_STALL_CYCLES = 4;
  localparam int RANGE_GROUPS_LIMIT = 396;

  // clock
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 0.678168;
  realtime half_period = 0.339;
  realtime clock_period = 0.678;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.678168;
    half_period = period_ns / 2.0;
    clock_period = 2.0 * half_period;
    forever #(half_period) clk = ~clk;
  end

  // ports
  beat_t s_llr_tdata = '0;
  logic s_llr_tvalid = 1'b0;
  logic s_llr_tready;
  logic s_llr_tlast = 1'b0;
  logic s_llr_tuser = 1'b0;
  beat_t s_prior_tdata = '0;
  logic s_prior_tvalid = 1'b0;
  logic s_prior_tready;
  logic s_prior_tlast = 1'b0;
  logic [8:0] s_prior_tuser = '0;
  beat_t m_dec_tdata;
  logic m_dec_tvalid;
  logic m_dec_tready = 1'b1;
  logic m_dec_tlast;
  logic [15:0] m_dec_tuser;
  beat_t m_wb_tdata;
  logic m_wb_tvalid;
  logic m_wb_tready = 1'b1;
  logic m_wb_tlast;
  logic [15:0] m_wb_tuser;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  kippen_hcb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_llr_tdata    (s_llr_tdata),
    .s_llr_tvalid   (s_llr_tvalid),
    .s_llr_tready   (s_llr_tready),
    .s_llr_tlast    (s_llr_tlast),
    .s_llr_tuser    (s_llr_tuser),
    .s_prior_tdata  (s_prior_tdata),
    .s_prior_tvalid (s_prior_tvalid),
    .s_prior_tready (s_prior_tready),
    .s_prior_tlast  (s_prior_tlast),
    .s_prior_tuser  (s_prior_tuser),
    .m_dec_tdata    (m_dec_tdata),
    .m_dec_tvalid   (m_dec_tvalid),
    .m_dec_tready   (m_dec_tready),
    .m_dec_tlast    (m_dec_tlast),
    .m_dec_tuser    (m_dec_tuser),
    .m_wb_tdata     (m_wb_tdata),
    .m_wb_tvalid    (m_wb_tvalid),
    .m_wb_tready    (m_wb_tready),
    .m_wb_tlast     (m_wb_tlast),
    .m_wb_tuser     (m_wb_tuser),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int printed_errors = 0;
  longint unsigned cycle = 0;
  int watchdog_cycles = 6000;
  longint unsigned cycle_limit = 400000;
  longint unsigned trace_cycles = 0;

  // segment under construction
  stimulus_plan plan = new();
  reference_model model;
  expected_packet decoder_expected[$];
  expected_packet writeback_expected[$];

  // drivers
  int llr_index = 0;
  bit llr_present = 1'b0;
  int llr_idle = 0;
  int prior_index = 0;
  bit prior_present = 1'b0;
  int prior_idle = 0;
  bit inputs_quiet = 1'b0;

  // monitors
  bit llr_fire = 1'b0;
  bit prior_fire = 1'b0;
  bit decoder_fire = 1'b0;
  bit writeback_fire = 1'b0;
  bit decoder_hold = 1'b0;
  bit writeback_hold = 1'b0;
  beat_t decoder_held_data = '0;
  logic decoder_held_last = 1'b0;
  logic [15:0] decoder_held_user = '0;
  beat_t writeback_held_data = '0;
  logic writeback_held_last = 1'b0;
  logic [15:0] writeback_held_user = '0;
  int decoder_packet = 0;
  int decoder_beat = 0;
  int writeback_packet = 0;
  int writeback_beat = 0;
  int decoder_beats_total = 0;
  int writeback_beats_total = 0;
  longint decoder_codeblock_beats = 0;
  longint writeback_codeblock_beats = 0;
  int slip_max = 0;
  int packets_checked = 0;
  int beats_checked = 0;
  int writeback_packets_checked = 0;
  longint llr_stall_cycles = 0;
  int headers_accepted = 0;
  int in_flight_max = 0;
  longint unsigned last_progress = 0;
  longint unsigned release_cycle = 0;
  bit prior_ready_seen = 1'b0;
  bit llr_ready_seen = 1'b0;
  bit header_stall_check = 1'b0;
  bit header_stall_open = 1'b0;
  int header_stall = 0;
  longint unsigned llr_edges[$];
  realtime llr_times[$];
  longint unsigned decoder_first_edges[$];

  function automatic void fail(string message);
    errors++;
    if (printed_errors < 40) begin
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, message);
      printed_errors++;
    end
  endfunction

  function automatic void fatal_end(string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // the model sees the segment's beats in the order they are sent
  function automatic void build_model();
    model = new();
    foreach (plan.late_ids[index]) model.mark_late(plan.late_ids[index]);
    foreach (plan.llr_items[index]) model.llr_beat(plan.llr_items[index].data, plan.llr_items[index].user, plan.llr_items[index].last);
    foreach (plan.prior_items[index]) model.prior_beat(plan.prior_items[index].data, plan.prior_items[index].user,
                                                  plan.prior_items[index].last);
    model.finish();
    foreach (model.faults[index]) fail({"bench: ", model.faults[index]});
    foreach (model.entries[index]) begin
      if (model.entries[index].kind == ENTRY_REJECTED && !(index inside {plan.intended_entries})) begin
        fail($sformatf("bench: header of entry %0d fails checks 0x%0h", index,
                       model.entries[index].failed_checks));
      end
    end
    decoder_expected = model.decoder;
    writeback_expected = model.writeback;
  endfunction

  function automatic void start_segment();
    llr_index = 0;
    llr_present = 1'b0;
    llr_idle = 0;
    prior_index = 0;
    prior_present = 1'b0;
    prior_idle = 0;
    decoder_packet = 0;
    decoder_beat = 0;
    writeback_packet = 0;
    writeback_beat = 0;
    decoder_beats_total = 0;
    writeback_beats_total = 0;
    decoder_codeblock_beats = 0;
    writeback_codeblock_beats = 0;
    plan.window_left[0] = 0;
    plan.window_left[1] = 0;
    headers_accepted = 0;
    llr_edges.delete();
    llr_times.delete();
    decoder_first_edges.delete();
    last_progress = cycle;
  endfunction

  // output checks
  function automatic string first_difference(beat_t expected, beat_t seen);
    for (int lane = 0; lane < 64; lane++) begin
      if (expected[8*lane +: 8] != seen[8*lane +: 8]) begin
        return $sformatf("lane %0d expected %0d seen %0d", lane, $signed(expected[8*lane +: 8]),
                         $signed(seen[8*lane +: 8]));
      end
    end
    return "";
  endfunction

  function automatic void check_beat(string stream, ref expected_packet queue[$], ref int packet,
                                     ref int beat, input beat_t data, input logic last,
                                     input logic [15:0] user);
    expected_packet expected;
    bit expected_last;
    if (packet >= queue.size()) begin
      fail($sformatf("%s: beat with tuser 0x%04h beyond the expected %0d packets", stream, user,
                     queue.size()));
      return;
    end
    expected = queue[packet];
    expected_last = beat == expected.beats.size() - 1;
    if (user != expected.user) begin
      fail($sformatf("%s packet %0d beat %0d: tuser expected 0x%04h seen 0x%04h", stream, packet,
                     beat, expected.user, user));
    end
    if (last != expected_last) begin
      fail($sformatf("%s packet %0d (tuser 0x%04h) beat %0d: tlast expected %0d seen %0d", stream,
                     packet, expected.user, beat, expected_last, last));
    end
    if (expected.ranged) begin
      if (data[511:32] != '0 || data[31:0] < expected.low || data[31:0] > expected.high) begin
        fail($sformatf("%s packet %0d status 0x%02h: expected %0d to %0d seen 0x%h", stream, packet,
                       expected.user[7:0], expected.low, expected.high, data[31:0]));
      end
    end else if (data != expected.beats[beat]) begin
      fail($sformatf("%s packet %0d (tuser 0x%04h) beat %0d of %0d: %s", stream, packet,
                     expected.user, beat, expected.beats.size(),
                     first_difference(expected.beats[beat], data)));
    end
    beat++;
    if (expected_last) begin
      packet++;
      beat = 0;
    end
  endfunction

  function automatic void sample();
    if (cycle < trace_cycles) begin
      $display("trace %0d rst_n %b llr %b/%b prior %b/%b dec %b/%b 0x%04h wb %b/%b", cycle, rst_n,
               s_llr_tvalid, s_llr_tready, s_prior_tvalid, s_prior_tready, m_dec_tvalid, m_dec_tready,
               m_dec_tuser, m_wb_tvalid, m_wb_tready);
    end
    llr_fire = 1'b0;
    prior_fire = 1'b0;
    decoder_fire = 1'b0;
    writeback_fire = 1'b0;
    if (!rst_n) begin
      if (s_llr_tready !== 1'b0 || s_prior_tready !== 1'b0 || m_dec_tvalid !== 1'b0 ||
          m_wb_tvalid !== 1'b0) begin
        fail($sformatf("in reset: s_llr_tready %b s_prior_tready %b m_dec_tvalid %b m_wb_tvalid %b",
                       s_llr_tready, s_prior_tready, m_dec_tvalid, m_wb_tvalid));
      end
      decoder_hold = 1'b0;
      writeback_hold = 1'b0;
      return;
    end

    // ready after reset
    if (!prior_ready_seen && s_prior_tready === 1'b1) begin
      prior_ready_seen = 1'b1;
      if (cycle - release_cycle > PRIOR_READY_CYCLES) begin
        fail($sformatf("s_prior_tready rose %0d cycles after reset", cycle - release_cycle));
      end
    end
    if (!llr_ready_seen && s_llr_tready === 1'b1) begin
      llr_ready_seen = 1'b1;
      bank_zero_check = 1'b1;
      if (cycle - release_cycle > LLR_READY_CYCLES) begin
        fail($sformatf("s_llr_tready rose %0d cycles after reset", cycle - release_cycle));
      end
    end
    if (!prior_ready_seen && cycle - release_cycle > PRIOR_READY_CYCLES) begin
      prior_ready_seen = 1'b1;
      fail("s_prior_tready still low 8 cycles after reset");
    end
    if (!llr_ready_seen && cycle - release_cycle > LLR_READY_CYCLES) begin
      llr_ready_seen = 1'b1;
      fail("s_llr_tready still low 300 cycles after reset");
    end

    while (bank_zero_faults.size() > 0) fail(bank_zero_faults.pop_front());

    // stream rules on both outputs
    if (decoder_hold && (m_dec_tvalid !== 1'b1 || m_dec_tdata !== decoder_held_data ||
                         m_dec_tlast !== decoder_held_last || m_dec_tuser !== decoder_held_user)) begin
      fail("m_dec changed or dropped tvalid while tready was low");
    end
    if (writeback_hold && (m_wb_tvalid !== 1'b1 || m_wb_tdata !== writeback_held_data ||
                           m_wb_tlast !== writeback_held_last || m_wb_tuser !== writeback_held_user)) begin
      fail("m_wb changed or dropped tvalid while tready was low");
    end
    decoder_hold = m_dec_tvalid === 1'b1 && !m_dec_tready;
    writeback_hold = m_wb_tvalid === 1'b1 && !m_wb_tready;
    decoder_held_data = m_dec_tdata;
    decoder_held_last = m_dec_tlast;
    decoder_held_user = m_dec_tuser;
    writeback_held_data = m_wb_tdata;
    writeback_held_last = m_wb_tlast;
    writeback_held_user = m_wb_tuser;

    // with no other traffic, ready returns within four cycles of a header
    if (header_stall_open) begin
      if (s_llr_tready === 1'b1) begin
        header_stall_open = 1'b0;
      end else if (++header_stall > HEADER_STALL_CYCLES) begin
        header_stall_open = 1'b0;
        fail($sformatf("s_llr_tready still low %0d cycles after a header", HEADER_STALL_CYCLES));
      end
    end

    llr_fire = s_llr_tvalid && s_llr_tready === 1'b1;
    if (header_stall_check && llr_fire && s_llr_tuser) begin
      header_stall_open = 1'b1;
      header_stall = 0;
    end
    if (s_llr_tvalid && s_llr_tready !== 1'b1 && llr_ready_seen) llr_stall_cycles++;
    prior_fire = s_prior_tvalid && s_prior_tready === 1'b1;
    decoder_fire = m_dec_tvalid === 1'b1 && m_dec_tready;
    writeback_fire = m_wb_tvalid === 1'b1 && m_wb_tready;

    if (decoder_fire) begin
      if (decoder_beat == 0) decoder_first_edges.push_back(cycle + 1);
      check_beat("m_dec", decoder_expected, decoder_packet, decoder_beat, m_dec_tdata, m_dec_tlast,
                 m_dec_tuser);
      decoder_beats_total++;
      beats_checked++;
      if (m_dec_tlast) packets_checked++;
      if (!m_dec_tuser[8]) decoder_codeblock_beats++;
    end
    if (writeback_fire) begin
      if (m_wb_tuser[8]) fail("status answer on m_wb");
      check_beat("m_wb", writeback_expected, writeback_packet, writeback_beat, m_wb_tdata, m_wb_tlast,
                 m_wb_tuser);
      writeback_beats_total++;
      if (m_wb_tlast) writeback_packets_checked++;
      writeback_codeblock_beats++;
    end
    if (decoder_codeblock_beats - writeback_codeblock_beats > slip_max) begin
      slip_max = int'(decoder_codeblock_beats - writeback_codeblock_beats);
    end
    if (writeback_codeblock_beats - decoder_codeblock_beats > slip_max) begin
      slip_max = int'(writeback_codeblock_beats - decoder_codeblock_beats);
    end
    if (decoder_codeblock_beats - writeback_codeblock_beats > SLIP_LIMIT ||
        writeback_codeblock_beats - decoder_codeblock_beats > SLIP_LIMIT) begin
      fail($sformatf("streams apart by more than %0d beats: m_dec %0d m_wb %0d", SLIP_LIMIT,
                     decoder_codeblock_beats, writeback_codeblock_beats));
    end
  endfunction

  // transfers of the edge just passed, then the next cycle's inputs
  function automatic void advance();
    llr_item_t item;
    prior_item_t prior;
    if (llr_fire || prior_fire || decoder_fire || writeback_fire) last_progress = cycle;
    if (llr_fire) begin
      if (plan.llr_items[llr_index].user) headers_accepted++;
      llr_edges.push_back(cycle);
      llr_times.push_back($realtime);
      llr_index++;
      llr_present = 1'b0;
      llr_idle = 0;
    end
    if (prior_fire) begin
      prior_index++;
      prior_present = 1'b0;
      prior_idle = 0;
    end
    if (headers_accepted - decoder_packet > in_flight_max) in_flight_max = headers_accepted - decoder_packet;

    if (!llr_present && llr_index < plan.llr_items.size()) begin
      item = plan.llr_items[llr_index];
      if (decoder_packet >= item.wait_packets) begin
        if (llr_idle >= item.gap) llr_present = 1'b1;
        else llr_idle++;
      end
    end
    if (!prior_present && prior_index < plan.prior_items.size()) begin
      prior = plan.prior_items[prior_index];
      if (decoder_packet >= prior.wait_packets && llr_index >= prior.wait_beats) begin
        if (prior_idle >= prior.gap) prior_present = 1'b1;
        else prior_idle++;
      end
    end

    drive_inputs();
    m_dec_tready <= plan.stall_ready(0, decoder_beats_total);
    m_wb_tready <= plan.stall_ready(1, writeback_beats_total);
  endfunction

  function automatic void drive_inputs();
    llr_item_t item;
    prior_item_t prior;
    if (llr_present && !inputs_quiet) begin
      item = plan.llr_items[llr_index];
      s_llr_tvalid <= 1'b1;
      s_llr_tdata <= item.data;
      s_llr_tuser <= item.user;
      s_llr_tlast <= item.last;
    end else begin
      s_llr_tvalid <= 1'b0;
      s_llr_tdata <= '0;
      s_llr_tuser <= 1'b0;
      s_llr_tlast <= 1'b0;
    end
    if (prior_present && !inputs_quiet) begin
      prior = plan.prior_items[prior_index];
      s_prior_tvalid <= 1'b1;
      s_prior_tdata <= prior.data;
      s_prior_tuser <= prior.user;
      s_prior_tlast <= prior.last;
    end else begin
      s_prior_tvalid <= 1'b0;
      s_prior_tdata <= '0;
      s_prior_tuser <= '0;
      s_prior_tlast <= 1'b0;
    end
  endfunction

  // the checks and drivers run every cycle, and the tests wait for cycle_done
  bit engine_on = 1'b0;
  event cycle_done;

  always @(negedge clk) begin
    if (engine_on) sample();
  end

  always @(posedge clk) begin
    if (engine_on) begin
      cycle++;
      advance();
      if (cycle > cycle_limit) fatal_end("cycle limit reached");
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  function automatic bit segment_done();
    return llr_index == plan.llr_items.size() && prior_index == plan.prior_items.size() &&
           decoder_packet == decoder_expected.size() && writeback_packet == writeback_expected.size();
  endfunction

  function automatic string segment_state();
    return $sformatf("s_llr beat %0d of %0d, s_prior beat %0d of %0d, m_dec packet %0d of %0d, m_wb packet %0d of %0d",
                     llr_index, plan.llr_items.size(), prior_index,
                     plan.prior_items.size(), decoder_packet, decoder_expected.size(), writeback_packet,
                     writeback_expected.size());
  endfunction

  // runs the segment to its end, or until reset_at cycles have passed
  task automatic run_segment(int reset_at = -1);
    longint unsigned start;
    start = cycle;
    while (!segment_done()) begin
      if (reset_at >= 0 && cycle - start >= reset_at) return;
      tick();
      if (cycle - last_progress > watchdog_cycles) begin
        fatal_end({"watchdog: no transfer for too long, ", segment_state()});
      end
    end
    if (reset_at >= 0) begin
      while (cycle - start < reset_at) tick();
    end
  endtask

  // idle cycles in which nothing more may come out
  task automatic drain(int cycles);
    repeat (cycles) tick();
  endtask

  // rst_n low for the given number of edges, then the built segment starts
  task automatic reset_into_segment(int cycles, bit quiet);
    rst_n <= 1'b0;
    bank_zero_check = 1'b0;
    inputs_quiet = quiet;
    build_model();
    start_segment();
    repeat (cycles) tick();
    rst_n <= 1'b1;
    inputs_quiet = 1'b0;
    release_cycle = cycle;
    prior_ready_seen = 1'b0;
    llr_ready_seen = 1'b0;
    drive_inputs();
  endtask

  // workload
  function automatic int draw_row();
    int total;
    int pick;
    total = 0;
    for (int row = 0; row < PROFILE_ROWS; row++) total += profile_row(row).weight;
    pick = $urandom_range(total - 1, 0);
    for (int row = 0; row < PROFILE_ROWS; row++) begin
      if (pick < profile_row(row).weight) return row;
      pick -= profile_row(row).weight;
    end
    return 0;
  endfunction

  longint workload_llrs = 0;
  longint workload_groups = 0;
  longint workload_beats = 0;
  int workload_first_beat = 0;
  int workload_last_beat = 0;

  int retransmission_percent = RETRANSMISSION_PERCENT;

  function automatic void build_workload(int codeblocks);
    profile_row_t row;
    cb_header header;
    cb_header first;
    int last_index;
    int retransmissions;
    int drawn[PROFILE_ROWS];
    int pick;
    retransmissions = 0;
    foreach (drawn[index]) drawn[index] = 0;
    for (int number = 0; number < codeblocks; number++) begin
      pick = draw_row();
      drawn[pick]++;
      row = profile_row(pick);
      header = plan.new_header(row.qm, row.e, row.ncb, row.filler, row.info_bits - row.filler - 2 * row.lifting);
      if ($urandom_range(99, 0) < retransmission_percent) begin
        first = header.copy();
        header.k0 = redundancy_start(row.base_graph, 2, row.ncb, row.lifting);
        header.fit_range(first.first_group, first.group_count);
        header.prior_flag = 1'b1;
        plan.push_prior(header.id, int'(header.group_count));
        retransmissions++;
      end
      last_index = plan.push_codeblock(header);
      if (number == 0) workload_first_beat = last_index - int'((header.e + 63) / 64);
      workload_last_beat = last_index;
      workload_llrs += header.e;
      workload_groups += header.group_count;
      workload_beats += (header.e + 63) / 64 + 1;
    end
    for (int index = 0; index < PROFILE_ROWS; index++) begin
      row = profile_row(index);
      $display("profile row %0d: BG%0d Zc %0d K %0d Ncb %0d Qm %0d E %0d filler %0d weight %0d, %0d drawn", index,
               row.base_graph, row.lifting, row.info_bits, row.ncb, row.qm, row.e, row.filler, row.weight,
               drawn[index]);
    end
    $display("workload: %0d codeblocks, %0d retransmissions, %0d LLRs, %0d output groups", codeblocks,
             retransmissions, workload_llrs, workload_groups);
  endfunction

  task automatic test_workload();
    int codeblocks;
    real rate;
    if (!$value$plusargs("codeblocks=%d", codeblocks)) codeblocks = 64;
    if (!$value$plusargs("retransmission_percent=%d", retransmission_percent)) begin
      retransmission_percent = RETRANSMISSION_PERCENT;
    end
    build_workload(codeblocks);
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);
    rate = real'(workload_llrs) / real'(llr_edges[workload_last_beat] - llr_edges[workload_first_beat] + 1);
    $display("FIGURE llr_per_cycle %0.2f", rate);
    $display("FIGURE egress_bound_llr_per_cycle %0.2f", real'(workload_llrs) / real'(workload_groups));
    $display("ingress: %0d beats, %0d cycles with s_llr_tready low, %0.2f LLRs per cycle with four per header",
             workload_beats, llr_stall_cycles, real'(workload_llrs) / real'(workload_beats + 4 * codeblocks));
  endtask

  // cycles from the given LLR beat to the last write with LLRs in it before the next header
  function automatic int last_write_lag(int beat_index);
    realtime limit;
    int lag;
    lag = -1;
    limit = (beat_index + 1 < llr_times.size()) ? llr_times[beat_index + 1] : $realtime;
    foreach (bank_writes[index]) begin
      if (bank_writes[index].data != '0 && bank_writes[index].stamp > llr_times[beat_index] &&
          bank_writes[index].stamp < limit) begin
        lag = $rtoi((bank_writes[index].stamp - llr_times[beat_index]) / clock_period + 0.5);
      end
    end
    return lag;
  endfunction

  // latency, one codeblock at a time
  task automatic test_latency();
    cb_header header;
    int last_beats[$];
    int latency;
    int bank_max[4][16];
    int bank_min[4][16];
    int write_max;
    int write_min;
    int early_max;
    int early_min;
    int slice;
    int bank;
    int beat_index;
    int measured;
    int measured_beats[$];
    int qms[5] = '{1, 2, 4, 8, 6};
    int qm;

    // single-beat codeblocks of whole words, which wait for no port or bank, one region each
    for (int number = 0; number < 40; number++) begin
      qm = qms[number % 5];
      header = plan.new_header(qm, (qm == 6) ? 48 : 64, 64);
      last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 2, plan.packets_pushed));
      measured_beats.push_back(last_beats[$]);
    end

    // longer codeblocks for the early-decode latency, one of repeats and one with a prior
    header = plan.new_header(6, 1536, 3200);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 0, plan.packets_pushed));
    header = plan.new_header(8, 1024, 1600);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 0, plan.packets_pushed));
    header = plan.new_header(2, 1280, 1280);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 0, plan.packets_pushed));
    header = plan.new_header(4, 1024, 2048);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 0, plan.packets_pushed));
    header = plan.new_header(1, 640, 1024);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 30, 0, plan.packets_pushed));
    header = plan.new_header(2, 768, 256);
    last_beats.push_back(plan.push_codeblock(header, LLR_POSITIVE, 30, 0, plan.packets_pushed));
    header = plan.new_header(6, 1152, 1536, 24, 900);
    header.prior_flag = 1'b1;
    plan.push_prior(header.id, int'(header.group_count), 0, 0, 0, plan.packets_pushed);
    last_beats.push_back(plan.push_codeblock(header, LLR_NONZERO, 60, 0, plan.packets_pushed));

    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    while (!llr_ready_seen) tick();
    header_stall_check = 1'b1;
    bank_writes.delete();
    bank_write_log = 1'b1;
    run_segment();
    drain(32);
    header_stall_check = 1'b0;
    bank_write_log = 1'b0;

    // each write with LLRs in it belongs to the latest LLR beat before it
    foreach (bank_min[slice_index, bank_index]) begin
      bank_min[slice_index][bank_index] = 1 << 30;
      bank_max[slice_index][bank_index] = -1;
    end
    write_max = -1;
    write_min = 1 << 30;
    foreach (bank_writes[index]) begin
      if (bank_writes[index].data == '0) continue;
      slice = path_slice(bank_writes[index].path);
      bank = path_bank(bank_writes[index].path);
      if (slice < 0 || bank < 0 || bank > 15) begin
        fail({"bank model at an unexpected path: ", bank_writes[index].path});
        continue;
      end
      beat_index = -1;
      foreach (llr_times[item]) begin
        if (!plan.llr_items[item].user && llr_times[item] < bank_writes[index].stamp) beat_index = item;
      end
      if (beat_index < 0) begin
        fail($sformatf("write to %s row %0d before any LLR beat", bank_writes[index].path,
                       bank_writes[index].address));
        continue;
      end
      if (!(beat_index inside {measured_beats})) continue;
      latency = $rtoi((bank_writes[index].stamp - llr_times[beat_index]) / clock_period + 0.5);
      if (latency > bank_max[slice][bank]) bank_max[slice][bank] = latency;
      if (latency < bank_min[slice][bank]) bank_min[slice][bank] = latency;
      if (latency > write_max) write_max = latency;
      if (latency < write_min) write_min = latency;
    end
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        if (bank_max[slice_index][bank_index] < 0) begin
          fail($sformatf("bank %0d of slice %s never written", bank_index, slice_name(slice_index)));
          continue;
        end
        $display("BANK_WRITE_LATENCY slice=%s bank=%0d cycles=%0d", slice_name(slice_index), bank_index,
                 bank_max[slice_index][bank_index]);
        if (bank_max[slice_index][bank_index] != WRITE_LATENCY ||
            bank_min[slice_index][bank_index] != WRITE_LATENCY) begin
          fail($sformatf("write latency of bank %0d of slice %s is %0d to %0d, specified %0d",
                         bank_index, slice_name(slice_index), bank_min[slice_index][bank_index],
                         bank_max[slice_index][bank_index], WRITE_LATENCY));
        end
      end
    end

    // last LLR beat to the first m_dec beat
    early_max = -1;
    early_min = 1 << 30;
    foreach (last_beats[index]) begin
      measured = int'(decoder_first_edges[index] - llr_edges[last_beats[index]]);
      if (measured > early_max) early_max = measured;
      if (measured < early_min) early_min = measured;
      if (measured != EARLY_DECODE_LATENCY) begin
        fail($sformatf("early-decode latency of codeblock %0d is %0d, specified %0d (last LLR write %0d cycles after its beat)",
                       index, measured, EARLY_DECODE_LATENCY, last_write_lag(last_beats[index])));
      end
    end
    $display("FIGURE write_latency_max %0d", write_max);
    $display("FIGURE write_latency_min %0d", write_min);
    $display("FIGURE early_decode_latency %0d", early_max);
  endtask

  task automatic test_reset();
    int reset_point;
    for (int round = 0; round < 5; round++) begin
      plan.clear();
      plan.push_status(1);
      plan.push_status(7);
      plan.push_status(2);
      plan.push_status(4);
      plan.push_config(7, $urandom);
      plan.push_config(1, 2000 + round);
      for (int number = 0; number < 24; number++) begin
        plan.push_random_codeblock(3000, 30);
        if (number == 10) plan.push_status(2);
      end
      plan.push_register_dump();
      for (int stall = 0; stall < 6; stall++) begin
        plan.decoder_stalls.push_back('{stall * 120 + $urandom_range(60, 0), $urandom_range(40, 5), 100});
        plan.writeback_stalls.push_back('{stall * 120 + $urandom_range(60, 0), $urandom_range(40, 5), 100});
      end
      reset_into_segment((round == 0) ? RESET_CYCLES + 2 : RESET_CYCLES, round[0]);
      if (round == 4) begin
        run_segment();
      end else begin
        while (!llr_ready_seen) tick();
        reset_point = $urandom_range(500, 60);
        run_segment(reset_point);
        $display("reset %0d after %0d cycles of traffic, at %s", round, reset_point, segment_state());
      end
    end
    drain(64);
  endtask

  task automatic test_backpressure();
    for (int number = 0; number < 28; number++) begin
      plan.push_random_codeblock((number % 5 == 0) ? 25344 : 4000, 20);
      if (number % 9 == 4) plan.push_status(2);
    end
    plan.push_register_dump();
    plan.decoder_stalls.push_back('{20, 400, 100});
    plan.writeback_stalls.push_back('{400, 300, 100});
    plan.decoder_stalls.push_back('{900, 200, 100});
    plan.writeback_stalls.push_back('{900, 200, 100});
    plan.decoder_stalls.push_back('{1200, 600, 40});
    plan.writeback_stalls.push_back('{1200, 600, 60});
    plan.decoder_stalls.push_back('{2000, 1200, 100});
    plan.writeback_stalls.push_back('{2600, 800, 30});
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);
    $display("largest slip between the streams: %0d beats", slip_max);
  endtask

  task automatic test_registers();
    cb_header header;
    int last_index;
    int waiting;
    for (int address = 0; address < 8; address++) plan.push_status(address);
    plan.push_status(8'h08);
    plan.push_status(8'h80);
    plan.push_status(8'hff);
    plan.push_config(7, 32'ha5a5_5a5a);
    plan.push_status(7);
    plan.push_config(1, 32'd300);
    plan.push_status(1);
    plan.push_config(0, 32'h1234_5678);
    plan.push_config(2, 32'd77);
    plan.push_config(8'h20, 32'd5);
    plan.push_status(0);
    plan.push_status(2);
    plan.push_status(8'h20);

    // status reads between codeblocks
    void'(plan.push_codeblock(plan.new_header(8, 2048, 4096)));
    void'(plan.push_codeblock(plan.new_header(6, 1200, 2000)));
    plan.push_status(2);
    void'(plan.push_codeblock(plan.new_header(4, 640, 1024)));
    plan.push_status(2);
    plan.push_status(3);
    void'(plan.push_codeblock(plan.new_header(2, 3000, 1000)));
    plan.push_config(7, 32'hffff_ffff);
    plan.push_status(7);
    void'(plan.push_codeblock(plan.new_header(8, 4096, 3000)));

    // a shorter time-out written while a codeblock waits ends its wait
    plan.push_config(1, 32'd1024);
    header = plan.new_header(6, 960, 1200);
    header.prior_flag = 1'b1;
    waiting = header.id;
    plan.late_ids.push_back(waiting);
    last_index = plan.push_codeblock(header);
    plan.push_config(1, 32'd40, 200);
    plan.push_status(1);
    plan.push_prior(waiting, int'(header.group_count), 0, 0, 0, plan.packets_pushed);
    plan.push_config(1, 32'd1024, 0, plan.packets_pushed);
    header = plan.new_header(8, 1024, 2048);
    header.prior_flag = 1'b1;
    plan.push_prior(header.id, int'(header.group_count), 0, 0, 0, plan.packets_pushed);
    void'(plan.push_codeblock(header, LLR_RANDOM, 0, 0, plan.packets_pushed));
    plan.push_register_dump(100);
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);
  endtask

  task automatic test_formats();
    cb_header header;
    int qms[5] = '{1, 2, 4, 6, 8};

    // every modulation order
    foreach (qms[index]) void'(plan.push_codeblock(plan.new_header(qms[index], 96 * qms[index] * 4, 2000)));

    // the largest codeblock, once plain and once four laps deep
    void'(plan.push_codeblock(plan.new_header(8, 25344, 25344)));
    void'(plan.push_codeblock(plan.new_header(8, 101376, 25344)));

    // repeats where a plain first write would lose an earlier sum
    void'(plan.push_codeblock(plan.new_header(2, 3000, 1000)));
    void'(plan.push_codeblock(plan.new_header(2, 52736, 25344)));
    void'(plan.push_codeblock(plan.new_header(6, 19800, 12672)));

    // filler at the end of the buffer, and a read that wraps across the filler
    void'(plan.push_codeblock(plan.new_header(4, 2400, 3200, 40, 3160, 1600)));
    void'(plan.push_codeblock(plan.new_header(8, 2400, 3200, 56, 200, 1600)));
    void'(plan.push_codeblock(plan.new_header(2, 1200, 1000, 24, 976, 500)));

    // rows a few positions apart on every lap, so that open words meet the updates of other rows
    void'(plan.push_codeblock(plan.new_header(6, 6102, 1000), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(6, 6114, 1000), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(4, 4084, 1000), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(2, 2074, 1000), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(8, 104, 64), LLR_FULL));

    // rows 16 or 17 positions apart, where the open word of a row meets the next beat's update of
    // the row before it, once the buffer length has shifted the rows against the word boundaries
    void'(plan.push_codeblock(plan.new_header(6, 6144, 1008, 0, 0, 2), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(6, 6144, 1008, 0, 0, 1), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(6, 6138, 1007, 0, 0, 1), LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(6, 6144, 1007, 0, 0, 5), LLR_FULL));

    // row 7 starts 3,157 positions on, past twice the buffer
    void'(plan.push_codeblock(plan.new_header(8, 3608, 1000, 0, 0, 300), LLR_FULL));

    // a second row that starts inside a word, written without repeats
    void'(plan.push_codeblock(plan.new_header(2, 1000, 1500)));
    void'(plan.push_codeblock(plan.new_header(4, 1640, 1800, 0, 0, 300)));

    // filler near the start, so that one beat of a row wraps and then passes the filler
    void'(plan.push_codeblock(plan.new_header(1, 400, 190, 16, 8)));
    void'(plan.push_codeblock(plan.new_header(2, 600, 230, 20, 12, 100)));

    // k0 of every redundancy version, both base graphs
    for (int version = 0; version < 4; version++) begin
      header = plan.new_header(8, 6000, 25344, 32, 8448 - 32 - 768,
                          redundancy_start(1, version, 25344, 384));
      void'(plan.push_codeblock(header));
      header = plan.new_header(6, 3000, 10400, 0, 0, redundancy_start(2, version, 10400, 208));
      void'(plan.push_codeblock(header));
    end

    // prior present, and absent on a retransmission
    header = plan.new_header(4, 4000, 11616, 16, 3872 - 16 - 352, redundancy_start(1, 2, 11616, 176));
    header.fit_range(0, 63);
    header.prior_flag = 1'b1;
    plan.push_prior(header.id, int'(header.group_count), 0, 0, 0, 0, LLR_FULL);
    void'(plan.push_codeblock(header, LLR_FULL));
    header = plan.new_header(4, 4000, 11616, 16, 3872 - 16 - 352, redundancy_start(1, 2, 11616, 176));
    header.fit_range(0, 63);
    void'(plan.push_codeblock(header));

    // Ncb not a multiple of 64, whole buffer
    void'(plan.push_codeblock(plan.new_header(8, 13728, 13728)));

    // a retransmission whose range reaches back to filler outside its span
    header = plan.new_header(2, 1000, 10400, 40, 1000, redundancy_start(2, 3, 10400, 208));
    void'(plan.push_codeblock(header));

    // four rows over one lap each give 100, 127, 27 and 27
    void'(plan.push_codeblock(plan.new_header(4, 512, 128), LLR_ROWS));

    // -128 in LLRs and priors
    header = plan.new_header(8, 1024, 1024);
    header.prior_flag = 1'b1;
    plan.push_prior(header.id, int'(header.group_count), 0, 0, 0, 0, LLR_FULL);
    void'(plan.push_codeblock(header, LLR_FULL));
    void'(plan.push_codeblock(plan.new_header(2, 2048, 512), LLR_FULL));

    plan.decoder_stalls.push_back('{300, 2000, 30});
    plan.writeback_stalls.push_back('{500, 2000, 30});
    plan.push_register_dump();
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);
    check_rows_example();
  endtask

  // the four-row example must give 27 everywhere
  function automatic void check_rows_example();
    foreach (model.decoder[index]) begin
      if (model.entries[model.decoder[index].entry_index].kind == ENTRY_CODEBLOCK &&
          model.entries[model.decoder[index].entry_index].e == 512 &&
          model.entries[model.decoder[index].entry_index].ncb == 128) begin
        for (int lane = 0; lane < 64; lane++) begin
          if (model.decoder[index].beats[0][8*lane +: 8] != 8'd27) fail("model: four-row example is not 27");
        end
      end
    end
  endfunction

  task automatic test_errors();
    cb_header header;
    int last_index;
    int first_index;
    int packet_index;
    int id;
    int groups;
    int header_index;
    int back_to_back[$];
    longint filler_starts[4] = '{32768, 65536, 64'd2147483648, 64'd4294967295};
    int before_qm[3] = '{2, 1, 2};
    longint before_e[3] = '{2522, 2522, 1900};
    longint before_k0[3] = '{250, 0, 0};

    plan.push_good();

    // each header check alone
    header = plan.new_header(3, 960, 1500);
    plan.push_rejected(header, 1 << 1);
    plan.push_good();
    header = plan.new_header(4, 960, 25600);
    plan.push_rejected(header, 1 << 2);
    plan.push_good();
    header = plan.new_header(2, 96, 1000, 960, 40);
    header.first_group = 0;
    header.group_count = 16;
    plan.push_rejected(header, 1 << 2);
    plan.push_good();
    header = plan.new_header(4, 1200, 2000, 90, 1950);
    plan.push_rejected(header, 1 << 3);
    plan.push_good();
    header = plan.new_header(4, 1200, 2000);
    header.k0 = 2000;
    header.first_group = 0;
    header.group_count = 32;
    plan.push_rejected(header, 1 << 4);
    plan.push_good();
    header = plan.new_header(4, 1200, 2000, 64, 500);
    header.k0 = 520;
    header.first_group = 0;
    header.group_count = 32;
    plan.push_rejected(header, 1 << 4);
    plan.push_good();
    header = plan.new_header(6, 1000, 2000);
    plan.push_rejected(header, 1 << 5);
    plan.push_good();
    header = plan.new_header(8, 8, 2000);
    header.e = 0;
    plan.push_rejected(header, 1 << 5, 0);
    plan.push_good();
    header = plan.new_header(8, 16400, 2048);
    plan.push_rejected(header, 1 << 5);
    plan.push_good();
    header = plan.new_header(8, 101384, 25344);
    plan.push_rejected(header, 1 << 5);
    plan.push_good();
    header = plan.new_header(8, 960, 1500);
    header.group_count = 0;
    plan.push_rejected(header, (1 << 6) | (1 << 7));
    plan.push_good();
    header = plan.new_header(8, 960, 1500);
    header.group_count = 25;
    plan.push_rejected(header, 1 << 6);
    plan.push_good();
    header = plan.new_header(8, 960, 1500);
    header.group_count = header.group_count - 1;
    plan.push_rejected(header, 1 << 7);
    plan.push_good();
    header = plan.new_header(8, 960, 1500, 32, 1400);
    header.group_count = 16;
    plan.push_rejected(header, 1 << 7);
    plan.push_good();
    header = plan.new_header(8, 640, 1500, 0, 0, 1200);
    header.first_group = 18;
    header.group_count = 6;
    plan.push_rejected(header, 1 << 7);
    plan.push_good();
    header = plan.new_header(8, 960, 1500);
    header.kind = 0;
    plan.push_rejected(header, 1);
    header = plan.new_header(8, 960, 1500);
    header.kind = 9;
    plan.push_rejected(header, 1, 0);
    plan.push_good();

    // misframed codeblocks: early tlast, tlast on the header, missing tlast, tuser inside
    header = plan.new_header(6, 960, 1500);
    last_index = plan.push_codeblock(header);
    plan.llr_items[last_index - 5].last = 1'b1;
    plan.llr_items.delete(last_index);
    plan.llr_items.delete(last_index - 1);
    plan.llr_items.delete(last_index - 2);
    plan.llr_items.delete(last_index - 3);
    plan.llr_items.delete(last_index - 4);
    plan.push_good();
    header = plan.new_header(6, 960, 1500);
    void'(plan.push_llr(header.pack(), 1'b1, 1'b1));
    plan.push_good();
    header = plan.new_header(6, 960, 1500);
    last_index = plan.push_codeblock(header);
    plan.llr_items[last_index].last = 1'b0;
    plan.push_good();
    header = plan.new_header(6, 960, 1500);
    last_index = plan.push_codeblock(header);
    plan.llr_items[last_index].last = 1'b0;
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b0));
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b1));
    plan.push_good();
    header = plan.new_header(6, 960, 1500);
    last_index = plan.push_codeblock(header);
    for (int drop = 0; drop < 8; drop++) plan.llr_items.delete(last_index - drop);
    plan.push_good();

    // configuration and status without tlast, and beats outside a packet
    void'(plan.push_llr({480'd0, 32'h5555_0000 | 32'h0000_0702}, 1'b1, 1'b0));
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b1));
    void'(plan.push_llr({480'd0, 32'h0000_0203}, 1'b1, 1'b0));
    plan.push_good();
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b0));
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b0));
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b1));
    plan.push_good();
    void'(plan.push_llr({16{$urandom}}, 1'b0, 1'b1));
    plan.push_good();
    plan.push_register_dump(50);

    // priors: a short time-out so that late ones settle quickly
    plan.push_config(1, 32'd200);

    // A missing: B's packet is kept and A combines with zero
    header = plan.new_header(6, 960, 1500);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    header = plan.new_header(6, 960, 1500);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 1);

    // unknown identifier ahead of the right packet
    header = plan.new_header(8, 1600, 3000);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(8'hee, 5, 0, 0, last_index + 1);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 1);

    // short, long and cut packets
    header = plan.new_header(8, 1600, 3000);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count) - 2, 0, 0, last_index + 1);
    header = plan.new_header(8, 1600, 3000);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count) + 3, 0, 0, last_index + 1);
    header = plan.new_header(8, 25344, 25344);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, 400, 0, 0, last_index + 1);
    plan.push_good();
    plan.push_register_dump(50);

    // A's prior after A's time-out: only A loses its prior
    header = plan.new_header(6, 960, 1500);
    header.prior_flag = 1'b1;
    plan.late_ids.push_back(header.id);
    groups = int'(header.group_count);
    id = header.id;
    last_index = plan.push_codeblock(header);
    plan.push_prior(id, groups, 0, 0, 0, plan.packets_pushed);
    plan.push_config(1, 32'd1024, 0, plan.packets_pushed);
    for (int number = 0; number < 3; number++) begin
      header = plan.new_header(6, 960 + 96 * number, 1500);
      header.prior_flag = 1'b1;
      last_index = plan.push_codeblock(header);
      plan.push_prior(header.id, int'(header.group_count), 0, 0, 0, plan.packets_pushed - number - 1);
    end

    // a prior for a rejected codeblock is discarded
    header = plan.new_header(6, 1000, 1500);
    header.prior_flag = 1'b1;
    plan.push_rejected(header, 1 << 5);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, plan.llr_items.size());
    header = plan.new_header(6, 960, 1500);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 1);

    // a misframed codeblock still takes its prior
    header = plan.new_header(6, 960, 1500);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.llr_items[last_index - 3].last = 1'b1;
    for (int drop = 0; drop < 3; drop++) plan.llr_items.delete(last_index - drop);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index - 2);
    plan.push_good();

    // a packet of the codeblock just sent ahead of the next one's own, for more codeblocks than the
    // tracker holds: each is discarded and the next codeblock keeps waiting
    id = -1;
    for (int number = 0; number < 40; number++) begin
      header = plan.new_header(8, 64, 64);
      header.prior_flag = 1'b1;
      if (id >= 0) plan.push_prior(id, 1, 0, 0, 0, packet_index + 1);
      plan.push_prior(header.id, 1);
      packet_index = plan.packets_pushed;
      void'(plan.push_codeblock(header, LLR_NONZERO));
      id = header.id;
    end

    // tlast on a header after the codeblock before it has left: the next region starts at zero
    header = plan.new_header(4, 5000, 23553, 20588, 2965, 2041);
    void'(plan.push_codeblock(header, LLR_NONZERO, 0, 0, plan.packets_pushed));
    header = plan.new_header(6, 888, 542, 297, 61, 60);
    header.id = 35;
    void'(plan.push_llr(header.pack(), 1'b1, 1'b1, 0, plan.packets_pushed));
    plan.push_status(4);
    header = plan.new_header(6, 6, 9610, 811, 8799, 926);
    header.id = 31;
    void'(plan.push_codeblock(header, LLR_NONZERO));

    // the same with no LLR beat just before the header
    header = plan.new_header(4, 5000, 23553, 20588, 2965, 2041);
    void'(plan.push_codeblock(header, LLR_NONZERO, 0, 0, plan.packets_pushed));
    header = plan.new_header(6, 888, 542, 297, 61, 60);
    void'(plan.push_llr(header.pack(), 1'b1, 1'b1, 0, plan.packets_pushed));
    header = plan.new_header(6, 888, 542, 297, 61, 60);
    void'(plan.push_llr(header.pack(), 1'b1, 1'b1));
    plan.push_status(4);
    header = plan.new_header(6, 888, 542, 297, 61, 60);
    void'(plan.push_llr(header.pack(), 1'b1, 1'b1));
    void'(plan.push_codeblock(plan.new_header(6, 6, 9610, 811, 8799, 926), LLR_NONZERO));

    // the same with the header in the cycle after the last LLR beat
    header = plan.new_header(4, 5000, 23553, 20588, 2965, 2041);
    last_index = plan.push_codeblock(header, LLR_NONZERO, 0, 0, plan.packets_pushed);
    header = plan.new_header(6, 888, 542, 297, 61, 60);
    back_to_back.push_back(plan.push_llr(header.pack(), 1'b1, 1'b1));
    plan.push_status(4);
    void'(plan.push_codeblock(plan.new_header(6, 6, 9610, 811, 8799, 926), LLR_NONZERO));

    // tlast on a header while the codeblock before it is still being written. Whether a stray
    // update lands depends on the data, so many codeblocks are sent.
    for (int number = 0; number < 32; number++) begin
      header = plan.new_header(2, 2522, 528, 0, 0, 527);
      last_index = plan.push_codeblock(header, LLR_RANDOM, 0, 0, plan.packets_pushed);
      header = plan.new_header(1, 3000, 560, 182, 283);
      header.prior_flag = 1'b1;
      back_to_back.push_back(plan.push_llr(header.pack(), 1'b1, 1'b1));
      plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 2);
    end

    // the same with row 0 of the codeblock before the header ending past the header's Nc
    // Row 0 stops at 455, 410 and 422 against Nc 378 and filler start 283. An end token formed from
    // those rows has two segments, and its stray words show up in the codeblock after the header.
    foreach (before_qm[index]) begin
      header = plan.new_header(before_qm[index], before_e[index], 528, 0, 0, before_k0[index]);
      last_index = plan.push_codeblock(header, LLR_RANDOM, 0, 0, plan.packets_pushed);
      header = plan.new_header(1, 3000, 560, 182, 283);
      header.prior_flag = 1'b1;
      back_to_back.push_back(plan.push_llr(header.pack(), 1'b1, 1'b1));
      plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 2);
      header = plan.new_header(before_qm[index], before_e[index], 528, 0, 0, before_k0[index]);
      void'(plan.push_codeblock(header, LLR_RANDOM, 0, 0, plan.packets_pushed));
    end

    // a filler start beyond Ncb counts for nothing while the filler count is zero
    foreach (filler_starts[index]) void'(plan.push_codeblock(plan.new_header(2, 600, 1000, 0, filler_starts[index])));
    plan.push_register_dump(300);

    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    foreach (plan.intended_entries[index]) begin
      if (model.entries[plan.intended_entries[index]].failed_checks != plan.intended_checks[index]) begin
        fail($sformatf("bench: rejected header %0d fails checks 0x%0h, meant 0x%0h", index,
                       model.entries[plan.intended_entries[index]].failed_checks, plan.intended_checks[index]));
      end
    end
    run_segment();
    drain(64);
    foreach (back_to_back[index]) begin
      if (llr_edges[back_to_back[index]] != llr_edges[back_to_back[index] - 1] + 1) begin
        fail($sformatf("bench: header %0d was not accepted in the cycle after the beat before it",
                       back_to_back[index]));
      end
    end
    $display("errors: header %0d frame %0d prior %0d discards %0d", model.header_errors,
             model.frame_errors, model.prior_errors, model.prior_discards);
  endtask

  task automatic test_tracker();
    cb_header header;
    int last_index;
    int qms[5] = '{1, 2, 4, 6, 8};
    int qm;
    longint ncb;
    longint e;

    // small codeblocks behind a stalled egress fill the tracker
    for (int number = 0; number < 70; number++) begin
      qm = qms[$urandom_range(4, 0)];
      ncb = $urandom_range(300, 100);
      e = $urandom_range(int'(ncb), 64);
      e = e - e % qm;
      header = plan.new_header(qm, e, ncb);
      if (number % 3 == 1) begin
        header.k0 = ncb / 2;
        header.fit_range();
      end
      void'(plan.push_codeblock(header));
      if (number % 11 == 5) plan.push_status(2);
    end
    plan.decoder_stalls.push_back('{0, 700, 100});
    plan.writeback_stalls.push_back('{0, 500, 100});

    // hot bank: every row of a beat lands in one word
    void'(plan.push_codeblock(plan.new_header(8, 512, 64)));
    void'(plan.push_codeblock(plan.new_header(8, 1024, 128)));
    void'(plan.push_codeblock(plan.new_header(4, 256, 64)));
    void'(plan.push_codeblock(plan.new_header(1, 512, 64)));
    void'(plan.push_codeblock(plan.new_header(8, 512, 100, 36, 50)));
    void'(plan.push_codeblock(plan.new_header(2, 512, 64), LLR_POSITIVE));
    void'(plan.push_codeblock(plan.new_header(8, 512, 64), LLR_FULL));
    for (int number = 0; number < 12; number++) begin
      qm = qms[$urandom_range(4, 0)];
      void'(plan.push_codeblock(plan.new_header(8, 8 * 64 * (1 + number % 3), 64 * (1 + number % 3))));
      void'(plan.push_codeblock(plan.new_header(qm, 120 * qm, 120)));
    end
    plan.decoder_stalls.push_back('{200, 400, 50});
    plan.writeback_stalls.push_back('{250, 400, 50});
    plan.push_register_dump();
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);
    $display("largest number of packets accepted and not yet sent: %0d", in_flight_max);
    if (in_flight_max < TRACKER_ENTRIES) begin
      fail($sformatf("the tracker never held %0d entries (at most %0d)", TRACKER_ENTRIES, in_flight_max));
    end

    // a full ring: five regions of the largest range behind stalled streams, then a sixth whose
    // LLRs land where the first region lies until it is read out
    plan.clear();
    for (int number = 0; number < 6; number++) begin
      header = (number < 5) ? plan.new_header(8, 64, 25344) : plan.new_header(2, 640, 25344, 0, 0, 10000);
      header.first_group = 0;
      header.group_count = RANGE_GROUPS_LIMIT;
      last_index = plan.push_codeblock(header, LLR_NONZERO);
    end
    plan.decoder_stalls.push_back('{0, 1500, 100});
    plan.writeback_stalls.push_back('{0, 1500, 100});
    reset_into_segment(RESET_CYCLES, 1'b0);
    run_segment();
    drain(64);
    if (decoder_first_edges.size() == 0 || llr_edges[last_index] < decoder_first_edges[0]) begin
      fail("the sixth region was granted before the first left on m_dec");
    end

    // plain words that reach every bank two beats apart, from the start of the ring
    // A bank takes a plain write in every cycle, so none of these words may wait.
    plan.clear();
    void'(plan.push_codeblock(plan.new_header(8, 2496, 2496), LLR_NONZERO));
    void'(plan.push_codeblock(plan.new_header(8, 2432, 2432), LLR_NONZERO, 0, 0, plan.packets_pushed));
    reset_into_segment(RESET_CYCLES, 1'b0);
    while (!llr_ready_seen) tick();
    bank_writes.delete();
    bank_write_log = 1'b1;
    run_segment();
    drain(32);
    bank_write_log = 1'b0;
    check_plain_spacing();
  endtask

  // with Qm = 8, lane i of the word of row r comes from lane 8 i + r of its beat
  function automatic void check_plain_spacing();
    int word_beat[logic [63:0]];
    realtime last_write[string];
    bit spaced[string];
    logic [63:0] word;
    int beat_index;
    int latency;
    int writes;
    writes = 0;
    foreach (plan.llr_items[item]) begin
      if (plan.llr_items[item].user) continue;
      for (int row = 0; row < 8; row++) begin
        for (int lane = 0; lane < 8; lane++) word[8*lane +: 8] = plan.llr_items[item].data[8*(8*lane + row) +: 8];
        if (word_beat.exists(word)) fail($sformatf("bench: word 0x%h sent twice", word));
        word_beat[word] = item;
      end
    end
    foreach (bank_writes[index]) begin
      if (bank_writes[index].data == '0) continue;
      if (!word_beat.exists(bank_writes[index].data)) begin
        fail($sformatf("%s row %0d: word 0x%h was never sent", bank_writes[index].path, bank_writes[index].address,
                       bank_writes[index].data));
        continue;
      end
      beat_index = word_beat[bank_writes[index].data];
      latency = $rtoi((bank_writes[index].stamp - llr_times[beat_index]) / clock_period + 0.5);
      writes++;
      if (latency != WRITE_LATENCY) begin
        fail($sformatf("plain word of beat %0d written to %s row %0d after %0d cycles, specified %0d", beat_index,
                       bank_writes[index].path, bank_writes[index].address, latency, WRITE_LATENCY));
      end
      if (last_write.exists(bank_writes[index].path) &&
          $rtoi((bank_writes[index].stamp - last_write[bank_writes[index].path]) / clock_period + 0.5) == 2) begin
        spaced[bank_writes[index].path] = 1'b1;
      end
      last_write[bank_writes[index].path] = bank_writes[index].stamp;
    end
    $display("plain words: %0d written, %0d banks written two cycles apart", writes, spaced.num());
    if (writes != word_beat.num()) fail($sformatf("%0d plain words sent, %0d written", word_beat.num(), writes));
    if (spaced.num() != 64) fail($sformatf("only %0d banks were written two cycles apart", spaced.num()));
  endfunction

  task automatic test_prior_timing();
    cb_header header;
    int last_index;
    int header_index;

    // prior sent once the last LLR beat is in
    header = plan.new_header(8, 4096, 8000);
    header.prior_flag = 1'b1;
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count), 0, 0, last_index + 1);
    void'(plan.push_codeblock(plan.new_header(4, 2000, 3000)));

    // a slow prior must be whole before readout
    header = plan.new_header(8, 2560, 3000);
    header.prior_flag = 1'b1;
    header_index = plan.llr_items.size();
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count), 0, 3, header_index + 1);
    void'(plan.push_codeblock(plan.new_header(6, 1200, 2000)));

    // a slow short prior leaves the codeblock wholly uncombined
    header = plan.new_header(8, 2560, 3000);
    header.prior_flag = 1'b1;
    header_index = plan.llr_items.size();
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count) - 1, 0, 3, header_index + 1);
    void'(plan.push_codeblock(plan.new_header(6, 1200, 2000)));

    // a slow long prior
    header = plan.new_header(8, 2560, 3000);
    header.prior_flag = 1'b1;
    header_index = plan.llr_items.size();
    last_index = plan.push_codeblock(header);
    plan.push_prior(header.id, int'(header.group_count) + 1, 0, 2, header_index + 1);
    void'(plan.push_codeblock(plan.new_header(2, 1200, 2000)));

    // prior with its header, back to back on both streams
    for (int number = 0; number < 6; number++) begin
      header = plan.new_header(8, 3000 + 512 * number, 6000);
      header.prior_flag = 1'b1;
      plan.push_prior(header.id, int'(header.group_count), 0, 0, plan.llr_items.size());
      void'(plan.push_codeblock(header));
    end

    // a codeblock times out, and its late packet comes ahead of the own packet of the next
    // codeblock with the same identifier
    plan.push_config(1, 32'd50, 0, plan.packets_pushed);
    header = plan.new_header(2, 128, 192);
    header.id = 7;
    header.prior_flag = 1'b1;
    plan.late_ids.push_back(header.id);
    void'(plan.push_codeblock(header));
    plan.push_config(1, 32'd100000, 0, plan.packets_pushed);
    header = header.copy();
    header_index = plan.llr_items.size();
    void'(plan.push_codeblock(header));
    plan.push_prior(header.id, int'(header.group_count), 30, 0, header_index + 1);
    plan.push_prior(header.id, int'(header.group_count));

    // the same with the own packet well behind the late one
    plan.push_config(1, 32'd50, 0, plan.packets_pushed);
    header = header.copy();
    header.id = 40;
    plan.late_ids.push_back(header.id);
    void'(plan.push_codeblock(header));
    plan.push_config(1, 32'd100000, 0, plan.packets_pushed);
    header = header.copy();
    header_index = plan.llr_items.size();
    void'(plan.push_codeblock(header));
    plan.push_prior(header.id, int'(header.group_count), 30, 0, header_index + 1);
    plan.push_prior(header.id, int'(header.group_count), 40);

    plan.push_config(1, 32'd1024, 0, plan.packets_pushed);
    plan.push_register_dump(50);
    reset_into_segment(RESET_CYCLES + 2, 1'b0);
    run_segment();
    drain(64);

    // five codeblocks time out, and their late packets come back to back ahead of the own packet
    // of a codeblock that reuses the first identifier
    plan.clear();
    plan.push_config(1, 32'd50);
    header = plan.new_header(2, 128, 192);
    header.prior_flag = 1'b1;
    for (int number = 0; number < 5; number++) begin
      header = header.copy();
      header.id = 40 + number;
      plan.late_ids.push_back(header.id);
      void'(plan.push_codeblock(header));
    end
    plan.push_config(1, 32'd100000, 0, plan.packets_pushed);
    header = header.copy();
    header.id = 40;
    header_index = plan.llr_items.size();
    void'(plan.push_codeblock(header));
    for (int number = 0; number < 5; number++) begin
      plan.push_prior(40 + number, int'(header.group_count), number == 0 ? 30 : 0, 0, header_index + 1);
    end
    plan.push_prior(header.id, int'(header.group_count));
    plan.push_register_dump(50);
    reset_into_segment(RESET_CYCLES, 1'b0);
    run_segment();
    drain(64);

    // seventeen codeblocks time out, one more than the buffer holds records for, so the last one
    // waits until the first late packet arrives, and times out in the gap before the others; a
    // codeblock that then reuses the first identifier is combined with its own packet
    plan.clear();
    plan.push_config(1, 32'd50);
    header = plan.new_header(2, 128, 192);
    header.prior_flag = 1'b1;
    for (int number = 0; number < 17; number++) begin
      header = header.copy();
      header.id = 100 + number;
      plan.late_ids.push_back(header.id);
      header_index = plan.llr_items.size();
      void'(plan.push_codeblock(header));
    end
    for (int number = 0; number < 17; number++) begin
      plan.push_prior(100 + number, int'(header.group_count), number == 0 ? 3000 : (number == 1 ? 500 : 0), 0,
                      header_index + 1);
    end
    plan.push_config(1, 32'd100000, 0, plan.packets_pushed);
    header = header.copy();
    header.id = 100;
    header_index = plan.llr_items.size();
    void'(plan.push_codeblock(header));
    plan.push_prior(header.id, int'(header.group_count), 30, 0, header_index + 1);
    plan.push_register_dump(50);
    reset_into_segment(RESET_CYCLES, 1'b0);
    run_segment();
    drain(64);
  endtask

  initial begin
    int seed_value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    if ($value$plusargs("trace=%d", seed_value)) trace_cycles = seed_value;
    void'($urandom(seed));
    bank_write_log = 1'b0;
    bank_writes.delete();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    engine_on = 1'b1;
    tick();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "formats": test_formats();
      "errors": test_errors();
      "tracker": test_tracker();
      "prior_timing": test_prior_timing();
      default: fail({"unknown test ", test_name});
    endcase
    if (decoder_packet != decoder_expected.size() || writeback_packet != writeback_expected.size()) begin
      fail({"packets missing at the end: ", segment_state()});
    end
    $display("%0d cycles, %0d packets and %0d beats checked on m_dec, %0d packets on m_wb, %0d errors", cycle,
             packets_checked, beats_checked, writeback_packets_checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
