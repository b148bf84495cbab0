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

  localparam int PROFILE_ROWS = 8;

  function automatic profile_row_t profile_row(int index);
    profile_row_t row;
    case (index)
      0: row = '{1, 384, 8448, 25344, 8, 9392, 0, 4};
      1: row = '{1, 384, 8448, 25344, 6, 11262, 24, 3};
      2: row = '{1, 384, 8448, 25344, 4, 14080, 0, 2};
      3: row = '{1, 384, 8448, 25344, 2, 28160, 0, 1};
      4: row = '{2, 384, 3840, 19200, 8, 4800, 16, 3};
      5: row = '{2, 208, 2080, 10400, 6, 4158, 0, 2};
      6: row = '{2, 64, 640, 3200, 4, 1280, 8, 1};
      default: row = '{1, 176, 3872, 11616, 8, 4552, 32, 2};
    endcase
    return row;
  endfunction

  localparam int RETRANSMISSION_PERCENT = 10;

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
