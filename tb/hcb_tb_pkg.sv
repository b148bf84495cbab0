package hcb_tb_pkg;

  typedef logic [511:0] beat_t;

  // stimulus items
  typedef struct {
    beat_t data;
    bit user;
    bit last;
    int gap;
    int wait_packets;
  } llr_item_t;

  typedef struct {
    beat_t data;
    logic [8:0] user;
    bit last;
    int gap;
    int wait_beats;
    int wait_packets;
  } prior_item_t;

  // bank writes seen by the 256x64 models
  typedef struct {
    realtime stamp;
    string path;
    int unsigned address;
    logic [63:0] data;
  } bank_write_t;

  bit bank_write_log = 1'b0;
  bank_write_t bank_writes[$];

  function automatic void log_bank_write(realtime stamp, string path, int unsigned address,
                                         logic [63:0] data);
    bank_write_t record;
    if (!bank_write_log) begin
      return;
    end
    record.stamp = stamp;
    record.path = path;
    record.address = address;
    record.data = data;
    bank_writes.push_back(record);
  endfunction

  // Once the clear after reset is over, a bank writes zero only to clear a word that it read at
  // the edge before, or as the sum of an update whose old word it read two edges before.
  bit bank_zero_check = 1'b0;
  string bank_zero_faults[$];

  function automatic void check_bank_zero(realtime stamp, string path, int unsigned address,
                                          bit read_before, int unsigned row_before,
                                          bit read_earlier, int unsigned row_earlier);
    if (!bank_zero_check) begin
      return;
    end
    if ((read_before && row_before == address) || (read_earlier && row_earlier == address)) begin
      return;
    end
    bank_zero_faults.push_back($sformatf("%s wrote zero to row %0d at %0t without reading it one or two edges before",
                                         path, address, stamp));
  endfunction

  // codeblock header as sent on s_llr
  class cb_header;
    int kind = 1;
    bit prior_flag = 1'b0;
    int id = 0;
    int qm = 8;
    longint e = 0;
    longint k0 = 0;
    longint ncb = 0;
    longint filler_start = 0;
    longint filler_count = 0;
    longint first_group = 0;
    longint group_count = 0;

    function beat_t pack();
      beat_t beat;
      beat = '0;
      beat[3:0] = 4'(kind);
      beat[4] = prior_flag;
      beat[15:8] = 8'(id);
      beat[19:16] = 4'(qm);
      beat[63:32] = 32'(e);
      beat[95:64] = 32'(k0);
      beat[127:96] = 32'(ncb);
      beat[159:128] = 32'(filler_start);
      beat[191:160] = 32'(filler_count);
      beat[223:192] = 32'(first_group);
      beat[255:224] = 32'(group_count);
      return beat;
    endfunction

    function cb_header copy();
      cb_header other;
      other = new();
      other.kind = kind;
      other.prior_flag = prior_flag;
      other.id = id;
      other.qm = qm;
      other.e = e;
      other.k0 = k0;
      other.ncb = ncb;
      other.filler_start = filler_start;
      other.filler_count = filler_count;
      other.first_group = first_group;
      other.group_count = group_count;
      return other;
    endfunction

    function longint buffer_groups();
      return (ncb + 63) / 64;
    endfunction

    // first and last position read by this transmission, or the whole buffer
    function void read_span(output longint low, output longint high, output bit whole);
      longint kept;
      longint start_index;
      longint end_index;
      kept = ncb - filler_count;
      low = 0;
      high = ncb - 1;
      whole = 1'b1;
      if (e >= kept) begin
        return;
      end
      start_index = (filler_count != 0 && k0 >= filler_start) ? k0 - filler_count : k0;
      end_index = (start_index + e - 1) % kept;
      if (filler_count != 0 && end_index >= filler_start) begin
        end_index += filler_count;
      end
      if (end_index < k0) begin
        return;
      end
      low = k0;
      high = end_index;
      whole = 1'b0;
    endfunction

    // smallest range holding the read span, the filler and an optional earlier range
    function void fit_range(longint earlier_first = -1, longint earlier_count = 0);
      longint low;
      longint high;
      bit whole;
      longint low_group;
      longint high_group;
      read_span(low, high, whole);
      if (whole) begin
        first_group = 0;
        group_count = buffer_groups();
        return;
      end
      low_group = low / 64;
      high_group = high / 64;
      if (filler_count != 0) begin
        if (filler_start / 64 < low_group) low_group = filler_start / 64;
        if ((filler_start + filler_count - 1) / 64 > high_group) begin
          high_group = (filler_start + filler_count - 1) / 64;
        end
      end
      if (earlier_first >= 0) begin
        if (earlier_first < low_group) low_group = earlier_first;
        if (earlier_first + earlier_count - 1 > high_group) high_group = earlier_first + earlier_count - 1;
      end
      first_group = low_group;
      group_count = high_group - low_group + 1;
    endfunction
  endclass

  // k0 of TS 38.212 table 5.4.2.1-2
  function automatic longint redundancy_start(int base_graph, int version, longint ncb, int lifting);
    int numerator;
    int columns;
    columns = (base_graph == 1) ? 66 : 50;
    case (version)
      1: numerator = (base_graph == 1) ? 17 : 13;
      2: numerator = (base_graph == 1) ? 33 : 25;
      3: numerator = (base_graph == 1) ? 56 : 43;
      default: numerator = 0;
    endcase
    return ((numerator * ncb) / (columns * lifting)) * lifting;
  endfunction

  // workload profile: 32 carriers of 100 MHz, four layers, peak load
  typedef struct {
    int base_graph;
    int lifting;
    int info_bits;
    int ncb;
    int qm;
    int e;
    int filler;
    int weight;
  } profile_row_t;

  localparam int PROFILE_ROWS = 10;

  function automatic profile_row_t profile_row(int index);
    profile_row_t row;
    case (index)
      0: row = '{1, 384, 8448, 25344, 8, 9392, 0, 20};
      1: row = '{1, 384, 8448, 25344, 6, 11262, 24, 15};
      2: row = '{1, 384, 8448, 25344, 4, 14080, 0, 10};
      3: row = '{1, 384, 8448, 25344, 2, 28160, 0, 6};
      4: row = '{2, 384, 3840, 19200, 8, 4800, 16, 12};
      5: row = '{2, 208, 2080, 10400, 6, 4158, 0, 15};
      6: row = '{2, 64, 640, 3200, 4, 1280, 8, 5};
      7: row = '{1, 176, 3872, 11616, 8, 4552, 32, 8};
      8: row = '{2, 64, 640, 3200, 1, 1920, 0, 5};
      default: row = '{2, 208, 2080, 10400, 2, 4160, 0, 4};
    endcase
    return row;
  endfunction

  localparam int RETRANSMISSION_PERCENT = 10;

  typedef enum int {
    LLR_RANDOM,
    LLR_NONZERO,
    LLR_POSITIVE,
    LLR_FULL,
    LLR_ROWS
  } llr_mode_t;

  // egress ready held low, or low at random, for a while once a stream has sent some beats
  typedef struct {
    int trigger;
    int length;
    int percent;
  } stall_t;

  // one segment of stimulus, from one reset to the next
  class stimulus_plan;
    llr_item_t llr_items[$];
    prior_item_t prior_items[$];
    int packets_pushed = 0;
    int next_id = 0;
    int late_ids[$];
    stall_t decoder_stalls[$];
    stall_t writeback_stalls[$];
    int intended_checks[$];
    int intended_entries[$];
    stall_t window[2];
    int window_left[2] = '{0, 0};

    // ready of m_dec (stream 0) or m_wb (stream 1) for the next cycle
    function bit stall_ready(int stream, int beats);
      if (window_left[stream] == 0) begin
        if (stream == 0 && decoder_stalls.size() > 0 && beats >= decoder_stalls[0].trigger) begin
          window[0] = decoder_stalls.pop_front();
          window_left[0] = window[0].length;
        end
        if (stream == 1 && writeback_stalls.size() > 0 && beats >= writeback_stalls[0].trigger) begin
          window[1] = writeback_stalls.pop_front();
          window_left[1] = window[1].length;
        end
      end
      if (window_left[stream] > 0) begin
        window_left[stream]--;
        return $urandom_range(99, 0) >= window[stream].percent;
      end
      return 1'b1;
    endfunction

    function int take_id();
      int id;
      id = next_id;
      next_id = (next_id + 1) % 256;
      return id;
    endfunction

    function int push_llr(beat_t data, bit user, bit last, int gap = 0, int wait_packets = 0);
      llr_item_t item;
      item.data = data;
      item.user = user;
      item.last = last;
      item.gap = gap;
      item.wait_packets = wait_packets;
      llr_items.push_back(item);
      if (user && data[3:0] != 4'd2 && !(data[3:0] == 4'd3 && !last)) packets_pushed++;
      return llr_items.size() - 1;
    endfunction

    function byte llr_value(llr_mode_t mode, longint index, int qm);
      int value;
      case (mode)
        LLR_NONZERO: begin
          value = $urandom_range(127, 1);
          if ($urandom_range(1, 0) != 0) value = -value;
        end
        LLR_POSITIVE: value = $urandom_range(127, 1);
        LLR_FULL: value = int'($urandom_range(255, 0)) - 128;
        LLR_ROWS: begin
          case (index % qm)
            0: value = 100;
            1: value = 100;
            2: value = -100;
            default: value = 0;
          endcase
        end
        default: value = int'($urandom_range(254, 0)) - 127;
      endcase
      return byte'(value);
    endfunction

    // header, then ceil(E/64) beats with tlast on the last; returns the last beat's index
    function int push_codeblock(cb_header header, llr_mode_t mode = LLR_RANDOM, int gap = 0,
                                          int beat_gap = 0, int wait_packets = 0);
      beat_t beat;
      int beats;
      longint index;
      int last_index;
      beats = int'((header.e + 63) / 64);
      last_index = push_llr(header.pack(), 1'b1, 1'b0, gap, wait_packets);
      for (int beat_number = 0; beat_number < beats; beat_number++) begin
        for (int lane = 0; lane < 64; lane++) begin
          index = 64 * longint'(beat_number) + lane;
          // lanes past E carry noise, which the design must ignore
          beat[8*lane +: 8] = (index < header.e) ? llr_value(mode, index, header.qm) : 8'($urandom);
        end
        last_index = push_llr(beat, 1'b0, beat_number == beats - 1, beat_gap, wait_packets);
      end
      return last_index;
    endfunction

    function void push_prior(int id, int beats, int gap = 0, int beat_gap = 0,
                                       int wait_beats = 0, int wait_packets = 0,
                                       llr_mode_t mode = LLR_RANDOM);
      prior_item_t item;
      for (int beat_number = 0; beat_number < beats; beat_number++) begin
        for (int lane = 0; lane < 64; lane++) begin
          item.data[8*lane +: 8] = llr_value(mode, lane, 1);
        end
        item.user = {beat_number == 0, 8'(id)};
        item.last = beat_number == beats - 1;
        item.gap = (beat_number == 0) ? gap : beat_gap;
        item.wait_beats = wait_beats;
        item.wait_packets = wait_packets;
        prior_items.push_back(item);
      end
    endfunction

    function void push_config(int address, logic [31:0] value, int gap = 0, int wait_packets = 0);
      beat_t beat;
      beat = '0;
      beat[3:0] = 4'd2;
      beat[15:8] = 8'(address);
      beat[63:32] = value;
      void'(push_llr(beat, 1'b1, 1'b1, gap, wait_packets));
    endfunction

    function void push_status(int address, int gap = 0, int wait_packets = 0);
      beat_t beat;
      beat = '0;
      beat[3:0] = 4'd3;
      beat[15:8] = 8'(address);
      void'(push_llr(beat, 1'b1, 1'b1, gap, wait_packets));
    endfunction

    // every register, once the traffic before has drained
    function void push_register_dump(int gap = 0);
      int wait_packets;
      wait_packets = packets_pushed;
      for (int address = 0; address < 8; address++) begin
        push_status(address, (address == 0) ? gap : 0, wait_packets);
      end
    endfunction

    function cb_header new_header(int qm, longint e, longint ncb, longint filler_count = 0,
                                            longint filler_start = 0, longint k0 = 0);
      cb_header header;
      header = new();
      header.id = take_id();
      header.qm = qm;
      header.e = e;
      header.ncb = ncb;
      header.filler_count = filler_count;
      header.filler_start = filler_start;
      header.k0 = k0;
      header.fit_range();
      return header;
    endfunction

    function void clear();
      llr_items.delete();
      prior_items.delete();
      late_ids.delete();
      intended_checks.delete();
      intended_entries.delete();
      decoder_stalls.delete();
      writeback_stalls.delete();
      packets_pushed = 0;
    endfunction

    // a header that fails one check, with beats up to tlast
    function void push_rejected(cb_header header, int check, int beats = 2);
      beat_t beat;
      intended_entries.push_back(packets_pushed);
      intended_checks.push_back(check);
      void'(push_llr(header.pack(), 1'b1, beats == 0));
      for (int beat_number = 0; beat_number < beats; beat_number++) begin
        beat = {8{$urandom, $urandom}};
        void'(push_llr(beat, 1'b0, beat_number == beats - 1));
      end
    endfunction

    function void push_good();
      void'(push_codeblock(new_header(6, 960, 1500)));
    endfunction

    // random traffic for the reset and backpressure runs
    function void push_random_codeblock(int max_ncb, int prior_percent, int gap = 0);
      cb_header header;
      int qm_choice;
      longint ncb;
      longint kept;
      longint e;
      longint filler;
      int qms[5] = '{1, 2, 4, 6, 8};
      int version;
      qm_choice = qms[$urandom_range(4, 0)];
      ncb = $urandom_range(max_ncb, 256);
      filler = ($urandom_range(3, 0) == 0) ? $urandom_range(40, 1) : 0;
      kept = ncb - filler;
      e = $urandom_range(int'(kept + kept / 2), 64);
      e = e - e % qm_choice;
      if (e == 0) e = qm_choice;
      header = new_header(qm_choice, e, ncb, filler, (filler != 0) ? $urandom_range(int'(ncb - filler), 1) : 0);
      version = $urandom_range(3, 0);
      if (version != 0) begin
        header.k0 = (version * ncb) / 4;
        if (filler != 0 && header.k0 >= header.filler_start && header.k0 < header.filler_start + filler) begin
          header.k0 = header.filler_start + filler;
          if (header.k0 >= ncb) header.k0 = 0;
        end
        header.fit_range();
      end
      if ($urandom_range(99, 0) < prior_percent) begin
        header.prior_flag = 1'b1;
        push_prior(header.id, int'(header.group_count), 0, $urandom_range(1, 0), llr_items.size());
      end
      void'(push_codeblock(header, LLR_RANDOM, gap));
    endfunction
  endclass

  // slice and bank of a bank model from its instance path
  function automatic int path_slice(string path);
    for (int index = 0; index + 10 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_slice_") begin
        case (path.substr(index + 8, index + 9))
          "sw": return 0;
          "nw": return 1;
          "ne": return 2;
          "se": return 3;
          default: return -1;
        endcase
      end
    end
    return -1;
  endfunction

  function automatic int path_bank(string path);
    int value;
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == "g_bank[") begin
        value = 0;
        for (int digit = index + 7; digit < path.len() && path[digit] != "]"; digit++) begin
          value = value * 10 + (path[digit] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  function automatic string slice_name(int slice);
    case (slice)
      0: return "sw";
      1: return "nw";
      2: return "ne";
      default: return "se";
    endcase
  endfunction

endpackage
