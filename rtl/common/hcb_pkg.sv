package hcb_pkg;

  // sizing
  localparam int BANKS_PER_SLICE = 16;
  localparam int SLICES = 4;
  localparam int BANK_ROWS = 256;
  localparam int BANK_BITS = $clog2(BANKS_PER_SLICE);
  localparam int ROW_BITS = $clog2(BANK_ROWS);
  localparam int PAIRS = BANKS_PER_SLICE / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int RING_GROUPS = PAIRS * BANK_ROWS;
  localparam int GROUP_BITS = $clog2(RING_GROUPS);
  localparam int TRACKER_ENTRIES = 32;
  localparam int WRITE_PORTS = 4;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + SLICES * SCAN_CHAINS_SLICE;
  localparam int CLEAR_WAIT_CYCLES = 272;
  localparam int DRAIN_FIFO_BEATS = 16;
  localparam int PRIOR_BUFFER_BEATS = 512;

  // data widths
  localparam int LLR_BITS = 8;
  localparam int BEAT_LLRS = 64;
  localparam int BEAT_BITS = BEAT_LLRS * LLR_BITS;
  localparam int WORD_LLRS = 8;
  localparam int WORD_BITS = WORD_LLRS * LLR_BITS;
  localparam int GROUP_WORDS = BEAT_LLRS / WORD_LLRS;
  localparam int DRAIN_BITS = 2 * WORD_BITS;
  localparam int EGRESS_USER_BITS = 16;
  localparam int PRIOR_USER_BITS = 9;

  // codeblock limits
  localparam int NCB_MAX = 25344;
  localparam int E_MAX = 101376;
  localparam int RANGE_GROUPS_MAX = 396;
  localparam int POS_BITS = 15;
  localparam int E_BITS = 17;
  localparam int RANGE_BITS = 9;
  localparam int ID_BITS = 8;

  // header beat fields
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_PRIOR_BIT = 4;
  localparam int HDR_ID_LSB = 8;
  localparam int HDR_QM_LSB = 16;
  localparam int HDR_E_LSB = 32;
  localparam int HDR_K0_LSB = 64;
  localparam int HDR_NCB_LSB = 96;
  localparam int HDR_FILLER_START_LSB = 128;
  localparam int HDR_FILLER_COUNT_LSB = 160;
  localparam int HDR_RANGE_FIRST_LSB = 192;
  localparam int HDR_RANGE_GROUPS_LSB = 224;
  localparam int HDR_ADDR_LSB = 8;
  localparam int HDR_DATA_LSB = 32;

  localparam logic [3:0] KIND_CODEBLOCK = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd3;

  // egress tuser bits
  localparam int USER_ID_LSB = 0;
  localparam int USER_STATUS_BIT = 8;
  localparam int USER_HEADER_ERROR_BIT = 9;
  localparam int USER_FRAME_ERROR_BIT = 10;
  localparam int USER_PRIOR_ERROR_BIT = 11;

  // prior tuser bits
  localparam int PRIOR_USER_START_BIT = 8;

  // registers
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_PRIOR_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_CB_DONE = 8'h02;
  localparam logic [7:0] REG_HEADER_ERRORS = 8'h03;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h04;
  localparam logic [7:0] REG_PRIOR_ERRORS = 8'h05;
  localparam logic [7:0] REG_PRIOR_DISCARDS = 8'h06;
  localparam logic [7:0] REG_SCRATCH = 8'h07;
  localparam logic [31:0] IDENT_VALUE = 32'h4B48_4342;
  localparam logic [31:0] PRIOR_TIMEOUT_RESET = 32'd1024;

  // LLR saturation
  localparam logic signed [7:0] LLR_MAX = 8'sd127;
  localparam logic signed [7:0] LLR_MIN = -8'sd127;

  // storage mapping: group hash, then slice, bank and row of each word
  function automatic logic [1:0] group_hash(input logic [GROUP_BITS-1:0] group);
    logic [1:0] hash;
    hash = 2'b00;
    for (int bit_index = 0; bit_index < GROUP_BITS; bit_index += 2) begin
      hash[0] = hash[0] ^ group[bit_index];
      if (bit_index + 1 < GROUP_BITS) begin
        hash[1] = hash[1] ^ group[bit_index + 1];
      end
    end
    return hash;
  endfunction

  function automatic logic [PAIR_BITS-1:0] group_pair(input logic [GROUP_BITS-1:0] group);
    logic [GROUP_BITS-PAIR_BITS-1:0] upper;
    logic [1:0] fold;
    logic [PAIR_BITS-1:0] skew;
    upper = group[GROUP_BITS-1:PAIR_BITS];
    fold = 2'b00;
    for (int bit_index = 0; bit_index < GROUP_BITS - PAIR_BITS; bit_index += 2) begin
      fold[0] = fold[0] ^ upper[bit_index];
      if (bit_index + 1 < GROUP_BITS - PAIR_BITS) begin
        fold[1] = fold[1] ^ upper[bit_index + 1];
      end
    end
    // the lowest pair bit is never skewed, so neighbouring groups never share a pair
    skew = '0;
    for (int bit_index = 1; bit_index < PAIR_BITS && bit_index < 3; bit_index++) begin
      skew[bit_index] = fold[bit_index - 1];
    end
    return group[PAIR_BITS-1:0] ^ skew;
  endfunction

  function automatic logic [1:0] word_slice(input logic [GROUP_BITS-1:0] group,
                                            input logic [2:0] word);
    return word[1:0] ^ group_hash(group);
  endfunction

  function automatic logic [BANK_BITS-1:0] word_bank(input logic [GROUP_BITS-1:0] group,
                                                     input logic [2:0] word);
    return {group_pair(group), word[2]};
  endfunction

  function automatic logic [ROW_BITS-1:0] group_row(input logic [GROUP_BITS-1:0] group);
    return group[GROUP_BITS-1:PAIR_BITS];
  endfunction

  // slice s holds words {j, s ^ hash} of a group, j = 0 and 1
  function automatic logic [2:0] slice_word(input logic [GROUP_BITS-1:0] group,
                                            input logic [1:0] slice,
                                            input logic half);
    return {half, slice ^ group_hash(group)};
  endfunction

  function automatic logic signed [7:0] saturate_add(input logic signed [7:0] left,
                                                     input logic signed [7:0] right);
    logic signed [8:0] sum;
    sum = 9'(left) + 9'(right);
    if (sum > 9'sd127) begin
      return LLR_MAX;
    end
    if (sum < -9'sd127) begin
      return LLR_MIN;
    end
    return sum[7:0];
  endfunction

endpackage
