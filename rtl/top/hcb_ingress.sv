module hcb_ingress
  import hcb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // llr stream
  input  logic [BEAT_BITS-1:0]            s_llr_tdata,
  input  logic                            s_llr_tvalid,
  input  logic                            s_llr_tlast,
  input  logic                            s_llr_tuser,
  output logic                            s_llr_tready,

  // header to control
  output logic                            header_valid,
  output logic [1:0]                      header_kind,
  output logic [7:0]                      header_id,
  output logic                            header_prior,
  output logic [RANGE_BITS-1:0]           header_first,
  output logic [RANGE_BITS-1:0]           header_groups,
  output logic [POS_BITS-1:0]             header_ncb,
  output logic [POS_BITS-1:0]             header_filler_start,
  output logic [POS_BITS-1:0]             header_filler_count,
  output logic [31:0]                     header_data,
  input  logic                            header_grant,
  input  logic [GROUP_BITS-1:0]           grant_base,

  // stream events to control
  output logic                            end_valid,
  output logic                            end_misframed,
  output logic                            frame_error,

  // datapath hold
  input  logic                            pipe_hold,

  // token to the address stage and the deinterleaver
  output logic                            beat_valid,
  output logic [BEAT_BITS-1:0]            beat_data,
  output logic                            beat_first,
  output logic                            beat_end,
  output logic [3:0]                      beat_qm,
  output logic [2:0]                      beat_phase,
  output logic                            beat_plain,
  output logic [GROUP_BITS+5:0]           beat_filler_position,
  output logic [GROUP_BITS+5:0]           beat_wrap_position,

  // per row: count, end and position segments
  output logic [8*7-1:0]                  beat_row_count,
  output logic [7:0]                      beat_row_last,
  output logic [7:0]                      beat_row_stop,
  output logic                            beat_split,
  output logic                            beat_hold,
  output logic [8*2-1:0]                  beat_row_segments,
  output logic [8*2*7-1:0]                beat_row_break,
  output logic [8*2-1:0]                  beat_row_after_filler,
  output logic [8*(GROUP_BITS+6)-1:0]     beat_row_position
);

  localparam int ROWS = 8;
  localparam int RING_BITS = GROUP_BITS + 6;
  localparam int WAIT_BITS = $clog2(CLEAR_WAIT_CYCLES + 1);
  localparam int BEATS_BITS = 11;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_DATA,
    FRAME_DROP,
    FRAME_HEADER
  } frame_state_t;

  // input register and skid entry
  logic                   r0_valid;
  logic [BEAT_BITS-1:0]   r0_data;
  logic                   r0_last;
  logic                   r0_user;
  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_data;
  logic                   skid_last;
  logic                   skid_user;

  logic port_fire;
  logic consume;
  logic r0_free;
  logic r0_load;
  logic skid_load;
  logic skid_valid_next;

  assign port_fire = s_llr_tvalid & s_llr_tready;
  assign r0_free = !r0_valid | consume;
  assign r0_load = r0_free & (skid_valid | port_fire);
  assign skid_load = port_fire & (skid_valid | !r0_free);
  assign skid_valid_next = skid_load | (skid_valid & !r0_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (r0_free) begin
        r0_valid <= skid_valid | port_fire;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_load) begin
      r0_data <= skid_valid ? skid_data : s_llr_tdata;
      r0_last <= skid_valid ? skid_last : s_llr_tlast;
      r0_user <= skid_valid ? skid_user : s_llr_tuser;
    end
    if (skid_load) begin
      skid_data <= s_llr_tdata;
      skid_last <= s_llr_tlast;
      skid_user <= s_llr_tuser;
    end
  end

  // header fields of the input register
  logic [3:0]  field_kind;
  logic        field_prior;
  logic [7:0]  field_id;
  logic [3:0]  field_qm;
  logic [31:0] field_e;
  logic [31:0] field_k0;
  logic [31:0] field_ncb;
  logic [31:0] field_fs;
  logic [31:0] field_f;
  logic [31:0] field_first;
  logic [31:0] field_groups;

  assign field_kind = r0_data[HDR_KIND_LSB +: 4];
  assign field_prior = r0_data[HDR_PRIOR_BIT];
  assign field_id = r0_data[HDR_ID_LSB +: 8];
  assign field_qm = r0_data[HDR_QM_LSB +: 4];
  assign field_e = r0_data[HDR_E_LSB +: 32];
  assign field_k0 = r0_data[HDR_K0_LSB +: 32];
  assign field_ncb = r0_data[HDR_NCB_LSB +: 32];
  assign field_fs = r0_data[HDR_FILLER_START_LSB +: 32];
  assign field_f = r0_data[HDR_FILLER_COUNT_LSB +: 32];
  assign field_first = r0_data[HDR_RANGE_FIRST_LSB +: 32];
  assign field_groups = r0_data[HDR_RANGE_GROUPS_LSB +: 32];

  // framing
  frame_state_t frame_state;
  logic [BEATS_BITS-1:0] beats_left;
  logic end_pending;
  logic header_take;
  logic beat_take;
  logic end_take;
  logic drop_start;
  logic beat_is_last;
  logic beat_ends;
  logic beat_misframed;
  logic r0_beat;
  logic r0_ends;
  logic r0_closes;
  logic rows_ready;

  // Only llr beats and injected ends go down the datapath, so a header or a dropped beat is taken
  // while the datapath holds, and a header is checked during the last passes of the codeblock before it.
  // Tokens of a codeblock wait until the engine has loaded its rows, because their segments are
  // formed from row_index.
  assign consume = r0_valid & !end_pending & ((!pipe_hold & rows_ready) | (frame_state != FRAME_DATA));
  assign header_take = consume & r0_user;
  assign beat_take = consume & !r0_user & (frame_state == FRAME_DATA);
  assign drop_start = consume & !r0_user & (frame_state == FRAME_IDLE);
  assign beat_is_last = beats_left == BEATS_BITS'(1);
  assign beat_misframed = beat_is_last ? !r0_last : r0_last;

  // token contents do not depend on the hold, which only enables the loads
  assign r0_beat = r0_valid & !r0_user & (frame_state == FRAME_DATA) & !end_pending & rows_ready;
  assign r0_ends = r0_beat & (beat_is_last | r0_last);
  assign beat_ends = r0_ends & !pipe_hold;

  // an injected end closes a codeblock whose header carried tlast
  assign r0_closes = rows_ready & (end_pending | (r0_valid & r0_user & (frame_state == FRAME_DATA)));
  assign end_take = r0_closes & !pipe_hold;

  // header decode, first register
  logic                   h1_valid;
  logic [3:0]             h1_kind;
  logic                   h1_prior;
  logic [7:0]             h1_id;
  logic                   h1_last;
  logic [31:0]            h1_data;
  logic [3:0]             h1_qm;
  logic [E_BITS-1:0]      h1_e;
  logic [POS_BITS-1:0]    h1_k0;
  logic [POS_BITS-1:0]    h1_ncb;
  logic [POS_BITS-1:0]    h1_fs;
  logic [POS_BITS-1:0]    h1_f;
  logic [RANGE_BITS-1:0]  h1_first;
  logic [RANGE_BITS-1:0]  h1_groups;
  logic                   h1_fields_small;
  logic                   h1_qm_ok;
  logic                   h1_e_ok;
  logic                   h1_e_multiple;
  logic [POS_BITS-1:0]    h1_nc;
  logic                   h1_f_fits;
  logic [POS_BITS-1:0]    h1_c0;
  logic [POS_BITS:0]      h1_fs_end;
  logic [17:0]            h1_read_end;
  logic [17:0]            h1_read_end_filler;
  logic [RANGE_BITS:0]    h1_range_end;
  logic [15:0]            h1_ncb_groups_end;
  logic [POS_BITS+1:0]    h1_nc3;
  logic [15:0]            h1_product_low;
  logic [7:0]             h1_product_high;

  logic [1:0]  e_mod3;
  logic        qm_valid;
  logic        e_multiple;
  logic [15:0] e_half;

  // value modulo 3, from its base-4 digits summed in a tree
  function automatic logic [1:0] residue3(input logic [17:0] value);
    logic [1:0] level [16];
    for (int digit = 0; digit < 16; digit++) begin
      level[digit] = (digit < 9 && value[2 * digit +: 2] != 2'd3) ? value[2 * digit +: 2] : 2'd0;
    end
    for (int width = 8; width >= 1; width /= 2) begin
      for (int index = 0; index < width; index++) begin
        logic [2:0] sum;
        sum = {1'b0, level[2 * index]} + {1'b0, level[2 * index + 1]};
        level[index] = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
      end
    end
    return level[0];
  endfunction

  assign e_mod3 = residue3(18'(field_e[E_BITS-1:0]));

  always_comb begin
    qm_valid = 1'b0;
    e_multiple = 1'b0;
    unique case (field_qm)
      4'd1: begin
        qm_valid = 1'b1;
        e_multiple = 1'b1;
      end
      4'd2: begin
        qm_valid = 1'b1;
        e_multiple = !field_e[0];
      end
      4'd4: begin
        qm_valid = 1'b1;
        e_multiple = field_e[1:0] == 2'd0;
      end
      4'd6: begin
        qm_valid = 1'b1;
        e_multiple = !field_e[0] & (e_mod3 == 2'd0);
      end
      4'd8: begin
        qm_valid = 1'b1;
        e_multiple = field_e[2:0] == 3'd0;
      end
      default: begin
        qm_valid = 1'b0;
        e_multiple = 1'b0;
      end
    endcase
  end

  // L = E / 6 as E / 2 times 0xAAAB, the inverse of 3 modulo 2^16, split over two cycles
  assign e_half = field_e[E_BITS-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      h1_kind <= field_kind;
      h1_prior <= field_prior;
      h1_id <= field_id;
      h1_last <= r0_last;
      h1_data <= field_e;
      h1_qm <= field_qm;
      h1_e <= field_e[E_BITS-1:0];
      h1_k0 <= field_k0[POS_BITS-1:0];
      h1_ncb <= field_ncb[POS_BITS-1:0];
      h1_fs <= field_fs[POS_BITS-1:0];
      h1_f <= field_f[POS_BITS-1:0];
      h1_first <= field_first[RANGE_BITS-1:0];
      h1_groups <= field_groups[RANGE_BITS-1:0];
      h1_fields_small <= (field_e[31:E_BITS] == '0) & (field_k0[31:POS_BITS] == '0)
                         & (field_ncb[31:POS_BITS] == '0)
                         & ((field_fs[31:POS_BITS] == '0) | (field_f == '0))
                         & (field_f[31:POS_BITS] == '0) & (field_first[31:RANGE_BITS] == '0)
                         & (field_groups[31:RANGE_BITS] == '0);
      h1_qm_ok <= qm_valid;
      h1_e_ok <= (field_e != 32'd0) & (field_e <= 32'(E_MAX));
      h1_e_multiple <= e_multiple;
      h1_nc <= field_ncb[POS_BITS-1:0] - field_f[POS_BITS-1:0];
      h1_nc3 <= 3 * ((POS_BITS+2)'(field_ncb[POS_BITS-1:0]) - (POS_BITS+2)'(field_f[POS_BITS-1:0]));
      h1_f_fits <= field_f[POS_BITS-1:0] <= field_ncb[POS_BITS-1:0];
      h1_c0 <= (field_k0[POS_BITS-1:0] < field_fs[POS_BITS-1:0]) ? field_k0[POS_BITS-1:0]
                                                                  : field_k0[POS_BITS-1:0] - field_f[POS_BITS-1:0];
      h1_fs_end <= {1'b0, field_fs[POS_BITS-1:0]} + {1'b0, field_f[POS_BITS-1:0]};
      if (field_k0[POS_BITS-1:0] < field_fs[POS_BITS-1:0]) begin
        h1_read_end <= 18'(field_k0[POS_BITS-1:0]) + 18'(field_e[E_BITS-1:0]) - 18'd1;
        h1_read_end_filler <= 18'(field_k0[POS_BITS-1:0]) + 18'(field_e[E_BITS-1:0]) + 18'(field_f[POS_BITS-1:0]) - 18'd1;
      end else begin
        h1_read_end <= 18'(field_k0[POS_BITS-1:0]) + 18'(field_e[E_BITS-1:0]) - 18'(field_f[POS_BITS-1:0]) - 18'd1;
        h1_read_end_filler <= 18'(field_k0[POS_BITS-1:0]) + 18'(field_e[E_BITS-1:0]) - 18'd1;
      end
      h1_range_end <= {1'b0, field_first[RANGE_BITS-1:0]} + {1'b0, field_groups[RANGE_BITS-1:0]};
      h1_ncb_groups_end <= (16'(field_ncb[POS_BITS-1:0]) + 16'd63) >> 6;
      h1_product_low <= 16'(e_half * 16'h00AB);
      h1_product_high <= 8'(e_half[7:0] * 8'hAA);
    end
  end

  // header checks, second register
  logic        check_qm;
  logic        check_ncb;
  logic        check_filler;
  logic        check_k0;
  logic        check_e;
  logic        check_range;
  logic        check_cover;
  logic        whole_read;
  logic        accept;
  logic [15:0] range_first_position;
  logic [15:0] range_end_position;
  logic        fs_inside;
  logic        read_covered;

  assign range_first_position = 16'({h1_first, 6'd0});
  assign range_end_position = 16'({h1_range_end, 6'd0});
  assign check_qm = h1_qm_ok;
  assign check_ncb = (h1_ncb <= POS_BITS'(NCB_MAX)) & h1_f_fits & (h1_nc >= POS_BITS'(64));
  assign check_filler = (h1_f == '0) | (h1_fs_end <= {1'b0, h1_ncb});
  assign fs_inside = (h1_f != '0) & (h1_k0 >= h1_fs) & ({1'b0, h1_k0} < h1_fs_end);
  assign check_k0 = (h1_k0 < h1_ncb) & !fs_inside;
  assign check_e = h1_e_ok & h1_e_multiple & (18'(h1_e) <= {h1_nc, 3'd0});
  assign check_range = (h1_groups != '0) & (16'(h1_range_end) <= h1_ncb_groups_end);
  assign whole_read = (h1_e >= E_BITS'(h1_nc)) | (h1_read_end >= 18'(h1_nc));
  assign read_covered = whole_read ? (h1_first == '0) & (16'(h1_range_end) >= h1_ncb_groups_end)
                                   : (range_first_position <= 16'(h1_k0))
                                     & ((h1_read_end < 18'(h1_fs)) ? (h1_read_end < 18'(range_end_position))
                                                                   : (h1_read_end_filler < 18'(range_end_position)));
  assign check_cover = read_covered
                       & ((h1_f == '0) | ((range_first_position <= 16'(h1_fs)) & (16'(h1_fs_end) <= range_end_position)));
  assign accept = (h1_kind == KIND_CODEBLOCK) & h1_fields_small & check_qm & check_ncb & check_filler
                  & check_k0 & check_e & check_range & check_cover;

  logic h2_valid;
  logic h2_accept;
  logic h2_last;
  logic h2_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
      header_valid <= h1_valid & ((h1_kind != KIND_CONFIG) & (h1_kind != KIND_STATUS) | h1_last);
    end
  end

  always_ff @(posedge clk) begin
    if (h1_valid) begin
      h2_accept <= accept;
      h2_last <= h1_last;
      h2_report <= (h1_kind != KIND_CONFIG) & (h1_kind != KIND_STATUS) | h1_last;
      if (h1_kind == KIND_CONFIG) begin
        header_kind <= 2'd2;
      end else if (h1_kind == KIND_STATUS) begin
        header_kind <= 2'd3;
      end else begin
        header_kind <= accept ? 2'd0 : 2'd1;
      end
      header_id <= h1_id;
      header_prior <= h1_prior;
      header_first <= h1_first;
      header_groups <= h1_groups;
      header_ncb <= h1_ncb;
      header_filler_start <= h1_fs;
      header_filler_count <= h1_f;
      header_data <= h1_data;
    end
  end

  // waiting for the grant after a reported header
  logic grant_wait;
  logic resolve;
  logic resolve_misframed;

  assign resolve = grant_wait & header_grant;
  assign resolve_misframed = h2_valid & !h2_report;

  // codeblock parameters, computed while the header waits for its grant
  logic [3:0]             cb_qm;
  logic [POS_BITS-1:0]    cb_nc;
  logic [POS_BITS-1:0]    cb_fs;
  logic [POS_BITS-1:0]    cb_c0;
  logic                   cb_filler_break;
  logic                   cb_plain;
  logic [POS_BITS:0]      cb_nc_fs;
  logic [POS_BITS+1:0]    cb_nc3;
  logic [POS_BITS-1:0]    cb_lm;
  logic [POS_BITS-1:0]    cb_a1;
  logic [POS_BITS-1:0]    cb_a2;
  logic [POS_BITS-1:0]    cb_t2;
  logic [POS_BITS-1:0]    cb_t4;
  logic [BEATS_BITS-1:0]  cb_beats;
  logic [6:0]             cb_last_lanes;
  logic [2:0]             cb_last_phase;
  logic [8*7-1:0]         cb_last_count;
  logic [6:0]             cb_last_span [ROWS];
  logic [ROWS-1:0]        cb_last_some;
  logic [RING_BITS-1:0]   cb_offset_plain;
  logic [RING_BITS-1:0]   cb_offset_filler;
  logic [RING_BITS-1:0]   cb_offset_after_filler;
  logic [RING_BITS-1:0]   cb_offset_after_wrap;
  logic [RING_BITS-1:0]   ring_plain;
  logic [RING_BITS-1:0]   ring_filler;
  logic [RING_BITS-1:0]   ring_after_filler;
  logic [RING_BITS-1:0]   ring_after_wrap;
  logic [5:0]             engine_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_step <= '0;
    end else begin
      engine_step <= {engine_step[4:0], header_take};
    end
  end

  // Every reduction modulo Nc below is a choice among plain sums of two registers, one of which
  // already carries the multiple of Nc that is taken off (the *_less registers hold value - Nc).
  localparam int SUM_BITS = POS_BITS + 3;

  logic [SUM_BITS-1:0] cb_c0_less1;
  logic [SUM_BITS-1:0] cb_c0_less2;
  logic [SUM_BITS-1:0] cb_lm_less;
  logic [SUM_BITS-1:0] cb_t2_less;
  logic [SUM_BITS-1:0] cb_t4_less;
  logic [POS_BITS-1:0] row_sum [3:7];
  logic [SUM_BITS-1:0] row_sum_less [3:7];
  logic [SUM_BITS-1:0] row_sum_less2;

  function automatic logic negative(input logic [SUM_BITS-1:0] value);
    return value[SUM_BITS-1];
  endfunction

  // step 1: parameters and L mod Nc
  // For Qm = 2, 4 and 8, L is a shift of E and at most 4 Nc. An accepted E is a multiple of 6 for
  // Qm = 6, so E / 2 is a multiple of 3 and its third is its product with 0xAAAB modulo 2^16, and
  // L stays below 4 Nc / 3. L of Qm = 1 is not used.
  always_ff @(posedge clk) begin
    if (engine_step[0]) begin
      logic [E_BITS-1:0] quotient;
      logic [SUM_BITS-1:0] quotient_less [1:4];
      logic [POS_BITS-1:0] sixth;
      logic [15:0] sixth_less;
      logic [E_BITS:0] e_minus;
      logic [1:0] beat_mod3;
      cb_qm <= h1_qm;
      cb_nc <= h1_nc;
      cb_fs <= h1_fs;
      cb_c0 <= h1_c0;
      cb_c0_less1 <= SUM_BITS'(h1_c0) - SUM_BITS'(h1_nc);
      cb_c0_less2 <= SUM_BITS'(h1_c0) - SUM_BITS'({h1_nc, 1'b0});
      cb_filler_break <= (h1_f != '0) & (h1_fs != '0) & (h1_fs < h1_nc);
      cb_plain <= h1_e <= E_BITS'(h1_nc);
      cb_nc_fs <= {1'b0, h1_nc} + {1'b0, h1_fs};
      cb_nc3 <= h1_nc3;
      unique case (h1_qm)
        4'd2: quotient = h1_e >> 1;
        4'd4: quotient = h1_e >> 2;
        4'd8: quotient = h1_e >> 3;
        default: quotient = h1_e;
      endcase
      quotient_less[1] = SUM_BITS'(quotient) - SUM_BITS'(h1_nc);
      quotient_less[2] = SUM_BITS'(quotient) - SUM_BITS'({h1_nc, 1'b0});
      quotient_less[3] = SUM_BITS'(quotient) - SUM_BITS'(h1_nc3);
      quotient_less[4] = SUM_BITS'(quotient) - SUM_BITS'({h1_nc, 2'b0});
      sixth = POS_BITS'(h1_product_low + {h1_product_high, 8'd0});
      sixth_less = h1_product_low + {h1_product_high, 8'd0} - 16'(h1_nc);
      if (h1_qm == 4'd6) begin
        cb_lm <= sixth_less[15] ? sixth : sixth_less[POS_BITS-1:0];
      end else if (!negative(quotient_less[4])) begin
        cb_lm <= quotient_less[4][POS_BITS-1:0];
      end else if (!negative(quotient_less[3])) begin
        cb_lm <= quotient_less[3][POS_BITS-1:0];
      end else if (!negative(quotient_less[2])) begin
        cb_lm <= quotient_less[2][POS_BITS-1:0];
      end else if (!negative(quotient_less[1])) begin
        cb_lm <= quotient_less[1][POS_BITS-1:0];
      end else begin
        cb_lm <= quotient[POS_BITS-1:0];
      end
      cb_beats <= BEATS_BITS'((18'(h1_e) + 18'd63) >> 6);
      cb_last_lanes <= (h1_e[5:0] == 6'd0) ? 7'd64 : {1'b0, h1_e[5:0]};
      e_minus = {1'b0, h1_e} - 18'd1;
      beat_mod3 = residue3(18'(e_minus >> 6));
      unique case (beat_mod3)
        2'd1: cb_last_phase <= 3'd4;
        2'd2: cb_last_phase <= 3'd2;
        default: cb_last_phase <= 3'd0;
      endcase
      cb_offset_plain <= RING_BITS'(0) - RING_BITS'({h1_first, 6'd0});
      cb_offset_filler <= RING_BITS'(h1_f) - RING_BITS'({h1_first, 6'd0});
      cb_offset_after_filler <= RING_BITS'(h1_fs_end) - RING_BITS'({h1_first, 6'd0});
      cb_offset_after_wrap <= RING_BITS'((h1_fs == '0) ? h1_f : '0) - RING_BITS'({h1_first, 6'd0});
    end
  end

  // step 2: c0 plus L and 2 L, 2 L and 4 L, modulo Nc, and the span of each row in the last beat
  always_ff @(posedge clk) begin
    if (engine_step[1]) begin
      logic [SUM_BITS-1:0] first_less;
      logic [SUM_BITS-1:0] second_less [1:2];
      logic [SUM_BITS-1:0] double_less [1:2];
      logic [SUM_BITS-1:0] fourfold_less [1:4];
      first_less = cb_c0_less1 + SUM_BITS'(cb_lm);
      cb_a1 <= negative(first_less) ? cb_c0 + cb_lm : first_less[POS_BITS-1:0];
      second_less[1] = cb_c0_less1 + SUM_BITS'({cb_lm, 1'b0});
      second_less[2] = cb_c0_less2 + SUM_BITS'({cb_lm, 1'b0});
      if (!negative(second_less[2])) begin
        cb_a2 <= second_less[2][POS_BITS-1:0];
      end else if (!negative(second_less[1])) begin
        cb_a2 <= second_less[1][POS_BITS-1:0];
      end else begin
        cb_a2 <= POS_BITS'(cb_c0 + {cb_lm, 1'b0});
      end
      cb_lm_less <= SUM_BITS'(cb_lm) - SUM_BITS'(cb_nc);
      double_less[1] = SUM_BITS'({cb_lm, 1'b0}) - SUM_BITS'(cb_nc);
      double_less[2] = SUM_BITS'({cb_lm, 1'b0}) - SUM_BITS'({cb_nc, 1'b0});
      if (negative(double_less[1])) begin
        cb_t2 <= POS_BITS'({cb_lm, 1'b0});
        cb_t2_less <= double_less[1];
      end else begin
        cb_t2 <= double_less[1][POS_BITS-1:0];
        cb_t2_less <= double_less[2];
      end
      fourfold_less[1] = SUM_BITS'({cb_lm, 2'b0}) - SUM_BITS'(cb_nc);
      fourfold_less[2] = SUM_BITS'({cb_lm, 2'b0}) - SUM_BITS'({cb_nc, 1'b0});
      fourfold_less[3] = SUM_BITS'({cb_lm, 2'b0}) - SUM_BITS'(cb_nc3);
      fourfold_less[4] = SUM_BITS'({cb_lm, 2'b0}) - SUM_BITS'({cb_nc, 2'b0});
      if (!negative(fourfold_less[3])) begin
        cb_t4 <= fourfold_less[3][POS_BITS-1:0];
        cb_t4_less <= fourfold_less[4];
      end else if (!negative(fourfold_less[2])) begin
        cb_t4 <= fourfold_less[2][POS_BITS-1:0];
        cb_t4_less <= fourfold_less[3];
      end else if (!negative(fourfold_less[1])) begin
        cb_t4 <= fourfold_less[1][POS_BITS-1:0];
        cb_t4_less <= fourfold_less[2];
      end else begin
        cb_t4 <= POS_BITS'({cb_lm, 2'b0});
        cb_t4_less <= fourfold_less[1];
      end
      for (int row = 0; row < ROWS; row++) begin
        logic [2:0] first_lane;
        first_lane = (3'(row) >= cb_last_phase) ? 3'(row) - cb_last_phase : 3'(row) + 3'd6 - cb_last_phase;
        cb_last_some[row] <= (row < 6) && (cb_last_lanes > 7'(first_lane));
        cb_last_span[row] <= cb_last_lanes - 7'd1 - 7'(first_lane);
      end
    end
  end

  // step 3: unreduced sums of rows 3 to 7 with their candidates less Nc, and the lanes of each row
  // in the last beat
  // Row 7 takes a1 + 2 L + 4 L whole, below 3 Nc, with its candidates less Nc and less 2 Nc.
  always_ff @(posedge clk) begin
    if (engine_step[2]) begin
      row_sum[3] <= cb_a2 + cb_lm;
      row_sum_less[3] <= SUM_BITS'(cb_a2) + cb_lm_less;
      row_sum[4] <= cb_c0 + cb_t4;
      row_sum_less[4] <= cb_c0_less1 + SUM_BITS'(cb_t4);
      row_sum[5] <= cb_a1 + cb_t4;
      row_sum_less[5] <= SUM_BITS'(cb_a1) + cb_t4_less;
      row_sum[6] <= cb_a2 + cb_t4;
      row_sum_less[6] <= SUM_BITS'(cb_a2) + cb_t4_less;
      row_sum[7] <= cb_a1 + cb_t2 + cb_t4;
      row_sum_less[7] <= SUM_BITS'(cb_a1) + SUM_BITS'(cb_t2) + cb_t4_less;
      row_sum_less2 <= SUM_BITS'(cb_a1) + cb_t2_less + cb_t4_less;
      for (int row = 0; row < ROWS; row++) begin
        logic [6:0] count;
        count = 7'd0;
        unique case (cb_qm)
          4'd1: count = (row == 0) ? cb_last_lanes : 7'd0;
          4'd2: count = (row < 2) ? cb_last_lanes >> 1 : 7'd0;
          4'd4: count = (row < 4) ? cb_last_lanes >> 2 : 7'd0;
          4'd8: count = cb_last_lanes >> 3;
          4'd6: begin
            if (cb_last_some[row]) begin
              count = 7'((14'(cb_last_span[row]) * 14'd43) >> 8) + 7'd1;
            end
          end
          default: count = 7'd0;
        endcase
        cb_last_count[row*7 +: 7] <= count;
      end
    end
  end

  // value - Nc where that is not negative, else value
  function automatic logic [POS_BITS-1:0] reduce_pair(input logic [SUM_BITS-1:0] less,
                                                      input logic [POS_BITS-1:0] value);
    return negative(less) ? value : less[POS_BITS-1:0];
  endfunction

  // row state: compressed index of the next llr of each row
  logic [POS_BITS-1:0] row_index [ROWS];
  logic [POS_BITS-1:0] row_index_next [ROWS];
  logic                row_advance;

  always_ff @(posedge clk) begin
    if (engine_step[3]) begin
      row_index[0] <= cb_c0;
      row_index[1] <= cb_a1;
      row_index[2] <= cb_a2;
      for (int row = 3; row < 7; row++) begin
        row_index[row] <= reduce_pair(row_sum_less[row], row_sum[row]);
      end
      row_index[7] <= reduce_pair(row_sum_less2, reduce_pair(row_sum_less[7], row_sum[7]));
    end else if (row_advance) begin
      row_index <= row_index_next;
    end
  end

  // rows loaded for the last header taken
  // The flag is set only when no younger header is in the engine, so that it never stands for the
  // rows of an older one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ready <= 1'b0;
    end else if (header_take) begin
      rows_ready <= 1'b0;
    end else if (engine_step[3] & (engine_step[2:0] == '0)) begin
      rows_ready <= 1'b1;
    end
  end

  // open words may be kept across beats
  // with repeats, a row's open word must not meet an update of a later row in the same beat or of an
  // earlier row in the next one; rows keep a fixed distance d L mod Nc (one llr less at times for
  // Qm = 6), so the check runs once per codeblock and keeps no open word if any distance is short.
  // The answer is ready for the third llr beat, so the first two keep no open word with repeats.
  logic cb_hold;

  logic signed [POS_BITS+1:0] row_distance [ROWS];
  logic signed [POS_BITS+1:0] wrap_low;
  logic signed [POS_BITS+1:0] wrap_high;
  logic signed [POS_BITS+1:0] behind_low;
  logic        [6:0]          near_limit;

  always_ff @(posedge clk) begin
    if (engine_step[2]) begin
      logic [6:0] limit;
      unique case (cb_qm)
        4'd2: limit = 7'd39;
        4'd4: limit = 7'd23;
        4'd6: limit = 7'd19;
        default: limit = 7'd15;
      endcase
      near_limit <= limit;
      wrap_low <= (POS_BITS+2)'(1) - (POS_BITS+2)'(cb_nc);
      wrap_high <= (POS_BITS+2)'(limit) - (POS_BITS+2)'(cb_nc);
      behind_low <= (POS_BITS+2)'(cb_nc) - (POS_BITS+2)'(9);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_step[4]) begin
      for (int row = 1; row < ROWS; row++) begin
        row_distance[row] <= (POS_BITS+2)'(row_index[row]) - (POS_BITS+2)'(row_index[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_step[5]) begin
      logic near;
      near = 1'b0;
      for (int row = 1; row < ROWS; row++) begin
        if ((4'(row) < cb_qm)
            && (((row_distance[row] >= 1) && (row_distance[row] <= $signed((POS_BITS+2)'(near_limit))))
                || ((row_distance[row] >= wrap_low) && (row_distance[row] <= wrap_high))
                || ((row_distance[row] >= -9) && (row_distance[row] <= -1))
                || (row_distance[row] >= behind_low))) begin
          near = 1'b1;
        end
      end
      cb_hold <= cb_plain | !near;
    end
  end

  // ring positions, fixed at the grant
  always_ff @(posedge clk) begin
    if (resolve) begin
      ring_plain <= {grant_base, 6'd0} + cb_offset_plain;
      ring_filler <= {grant_base, 6'd0} + cb_offset_filler;
      ring_after_filler <= {grant_base, 6'd0} + cb_offset_after_filler;
      ring_after_wrap <= {grant_base, 6'd0} + cb_offset_after_wrap;
    end
  end

  // beat phase and lane counts of the next llr beat
  logic [2:0] phase;
  logic [6:0] full_count [ROWS];
  logic [6:0] token_count [ROWS];
  logic [7:0] token_last;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [2:0] first_lane;
      first_lane = (3'(row) >= phase) ? 3'(row) - phase : 3'(row) + 3'd6 - phase;
      unique case (cb_qm)
        4'd1: full_count[row] = (row == 0) ? 7'd64 : 7'd0;
        4'd2: full_count[row] = (row < 2) ? 7'd32 : 7'd0;
        4'd4: full_count[row] = (row < 4) ? 7'd16 : 7'd0;
        4'd6: full_count[row] = (row >= 6) ? 7'd0 : (first_lane < 3'd4) ? 7'd11 : 7'd10;
        4'd8: full_count[row] = 7'd8;
        default: full_count[row] = 7'd0;
      endcase
      if (!r0_beat) begin
        token_count[row] = 7'd0;
      end else if (beat_is_last) begin
        token_count[row] = cb_last_count[row*7 +: 7];
      end else begin
        token_count[row] = full_count[row];
      end
      if (!r0_beat | r0_ends) begin
        token_last[row] = 1'b1;
      end else begin
        token_last[row] = (beats_left == BEATS_BITS'(2)) & (cb_last_count[row*7 +: 7] == 7'd0);
      end
    end
  end

  // position segments of each row
  logic [7:0]           seg_stop;
  logic [1:0]           seg_count [ROWS];
  logic [6:0]           seg_break1 [ROWS];
  logic [6:0]           seg_break2 [ROWS];
  logic                 seg_filler1 [ROWS];
  logic                 seg_filler2 [ROWS];
  logic [RING_BITS-1:0] seg_position [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [POS_BITS:0] reach;
      logic [POS_BITS:0] over;
      logic              below_filler;
      logic              past_filler;
      logic              past_wrap;
      logic              past_second;
      logic [6:0]        to_filler;
      logic [6:0]        to_wrap;
      logic [6:0]        to_second;
      reach = {1'b0, row_index[row]} + (POS_BITS+1)'(token_count[row]);
      over = reach - {1'b0, cb_nc};
      below_filler = cb_filler_break & (row_index[row] < cb_fs);
      past_filler = reach > {1'b0, cb_fs};
      past_wrap = reach > {1'b0, cb_nc};
      past_second = cb_filler_break & (reach > cb_nc_fs);
      to_filler = 7'(cb_fs - row_index[row]);
      to_wrap = 7'(cb_nc - row_index[row]);
      to_second = 7'(cb_nc_fs - {1'b0, row_index[row]});
      row_index_next[row] = over[POS_BITS] ? row_index[row] + POS_BITS'(token_count[row]) : over[POS_BITS-1:0];
      seg_position[row] = RING_BITS'(row_index[row]) + ((row_index[row] >= cb_fs) ? ring_filler : ring_plain);
      if (below_filler) begin
        seg_count[row] = past_filler ? (past_wrap ? 2'd3 : 2'd2) : 2'd1;
        seg_break1[row] = to_filler;
        seg_break2[row] = to_wrap;
        seg_filler1[row] = 1'b1;
        seg_filler2[row] = 1'b0;
        seg_stop[row] = (reach == {1'b0, cb_fs}) | (reach == {1'b0, cb_nc});
      end else begin
        seg_count[row] = past_wrap ? (past_second ? 2'd3 : 2'd2) : 2'd1;
        seg_break1[row] = to_wrap;
        seg_break2[row] = to_second;
        seg_filler1[row] = 1'b0;
        seg_filler2[row] = 1'b1;
        seg_stop[row] = (reach == {1'b0, cb_nc}) | (cb_filler_break & (reach == cb_nc_fs));
      end
    end
  end

  // token register
  logic token_load;
  logic first_pending;
  logic second_pending;

  assign token_load = beat_take | end_take;
  assign row_advance = beat_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      end_valid <= 1'b0;
      end_misframed <= 1'b0;
    end else begin
      if (!pipe_hold) begin
        beat_valid <= token_load;
      end
      end_valid <= beat_ends | end_take;
      end_misframed <= r0_ends ? beat_misframed : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_data <= r0_data;
    end
    if (token_load) begin
      beat_first <= first_pending;
      beat_end <= r0_ends | r0_closes;
      beat_qm <= cb_qm;
      beat_phase <= phase;
      beat_plain <= cb_plain;
      beat_filler_position <= ring_after_filler;
      beat_wrap_position <= ring_after_wrap;
      beat_row_last <= token_last;
      beat_row_stop <= seg_stop;
      beat_hold <= (first_pending | second_pending) ? cb_plain : cb_hold;
      beat_split <= 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        beat_row_count[row*7 +: 7] <= token_count[row];
        beat_row_segments[row*2 +: 2] <= seg_count[row];
        if ((row < 4'(cb_qm)) && (seg_count[row] != 2'd1)) begin
          beat_split <= 1'b1;
        end
        beat_row_break[row*14 +: 7] <= seg_break1[row];
        beat_row_break[row*14+7 +: 7] <= seg_break2[row];
        beat_row_after_filler[row*2] <= seg_filler1[row];
        beat_row_after_filler[row*2+1] <= seg_filler2[row];
        beat_row_position[row*RING_BITS +: RING_BITS] <= seg_position[row];
      end
    end
  end

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      beats_left <= '0;
      end_pending <= 1'b0;
      grant_wait <= 1'b0;
      first_pending <= 1'b0;
      second_pending <= 1'b0;
      phase <= 3'd0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= drop_start | resolve_misframed;
      if (h2_valid & h2_report) begin
        grant_wait <= 1'b1;
      end else if (resolve) begin
        grant_wait <= 1'b0;
      end
      if (end_take) begin
        end_pending <= 1'b0;
      end
      if (token_load) begin
        first_pending <= 1'b0;
        second_pending <= first_pending;
      end
      if (beat_take) begin
        phase <= (cb_qm != 4'd6) ? 3'd0 : (phase >= 3'd2) ? phase - 3'd2 : phase + 3'd4;
      end
      unique case (frame_state)
        FRAME_IDLE: begin
          if (header_take) begin
            frame_state <= FRAME_HEADER;
          end else if (drop_start & !r0_last) begin
            frame_state <= FRAME_DROP;
          end
        end
        FRAME_DATA: begin
          if (header_take) begin
            frame_state <= FRAME_HEADER;
          end else if (beat_take) begin
            beats_left <= beats_left - BEATS_BITS'(1);
            if (beat_ends) begin
              frame_state <= (beat_is_last & !r0_last) ? FRAME_DROP : FRAME_IDLE;
            end
          end
        end
        FRAME_DROP: begin
          if (header_take) begin
            frame_state <= FRAME_HEADER;
          end else if (consume & r0_last) begin
            frame_state <= FRAME_IDLE;
          end
        end
        FRAME_HEADER: begin
          if (resolve_misframed) begin
            frame_state <= FRAME_DROP;
          end else if (resolve) begin
            if (!h2_accept) begin
              frame_state <= h2_last ? FRAME_IDLE : FRAME_DROP;
            end else if (h2_last) begin
              frame_state <= FRAME_IDLE;
              end_pending <= 1'b1;
              first_pending <= 1'b1;
            end else begin
              frame_state <= FRAME_DATA;
              beats_left <= cb_beats;
              first_pending <= 1'b1;
              phase <= 3'd0;
            end
          end
        end
        default: frame_state <= FRAME_IDLE;
      endcase
    end
  end

  // ready: clear wait, skid room, header resolution
  logic [WAIT_BITS-1:0] clear_wait;
  logic                 header_block;
  logic                 header_block_next;

  assign header_block_next = (header_block & !resolve & !resolve_misframed) | (port_fire & s_llr_tuser);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= WAIT_BITS'(CLEAR_WAIT_CYCLES);
      header_block <= 1'b0;
      s_llr_tready <= 1'b0;
    end else begin
      if (clear_wait != '0) begin
        clear_wait <= clear_wait - WAIT_BITS'(1);
      end
      header_block <= header_block_next;
      s_llr_tready <= (clear_wait <= WAIT_BITS'(1)) & !skid_valid_next & !header_block_next;
    end
  end

endmodule
