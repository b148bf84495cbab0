module hcb_align
  import hcb_pkg::*;
(
  input  logic                          clk,

  // row streams from the deinterleaver
  input  logic [18*WORD_BITS-1:0]       row_data,

  // word forming from the address stage
  input  logic [3:0]                    align_qm,
  input  logic [18*3-1:0]               unit_rotate,
  input  logic [7:0]                    row_merge,
  input  logic [7:0]                    row_capture,
  input  logic [7:0]                    row_capture_trailing,
  input  logic                          pass_advance,

  // words of the pass
  output logic [18*WORD_BITS-1:0]       pass_data
);

  localparam int ROWS = 8;
  localparam int UNITS = 18;

  // row of each unit and whether the unit starts its row
  function automatic int unit_row(input int unit, input logic [3:0] qm);
    unique case (qm)
      4'd1: return unit / 9;
      4'd2: return unit / 5;
      4'd4: return unit / 3;
      4'd6: return unit / 3;
      default: return unit / 2;
    endcase
  endfunction

  function automatic logic unit_first(input int unit, input logic [3:0] qm);
    unique case (qm)
      4'd1: return unit % 9 == 0;
      4'd2: return unit % 5 == 0;
      4'd4: return unit % 3 == 0;
      4'd6: return unit % 3 == 0;
      default: return unit % 2 == 0;
    endcase
  endfunction

  // last unit of each row
  function automatic int row_end(input int row, input logic [3:0] qm);
    unique case (qm)
      4'd1: return 9 * row + 8;
      4'd2: return 5 * row + 4;
      4'd4: return 3 * row + 2;
      4'd6: return 3 * row + 2;
      default: return 2 * row + 1;
    endcase
  endfunction

  // open words carried to the next beat; lane 7 is never open
  logic [WORD_BITS-1:0] held [ROWS];

  // shift the llrs of every unit up by its rotation, in steps of 1, 2 and 4 lanes, taking the llrs
  // that move in from the unit below; a row's first unit gets the open word of its row below its
  // rotation instead, so what moves in there from another row is never used
  localparam int SLOTS = UNITS * WORD_LLRS;

  logic [LLR_BITS-1:0] shift_in [SLOTS];
  logic [LLR_BITS-1:0] shift_one [SLOTS];
  logic [LLR_BITS-1:0] shift_two [SLOTS];
  logic [LLR_BITS-1:0] shifted [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      shift_in[slot] = row_data[slot*LLR_BITS +: LLR_BITS];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] rotate;
      rotate = unit_rotate[(slot / WORD_LLRS)*3 +: 3];
      shift_one[slot] = (rotate[0] && slot >= 1) ? shift_in[(slot >= 1) ? slot - 1 : 0] : shift_in[slot];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] rotate;
      rotate = unit_rotate[(slot / WORD_LLRS)*3 +: 3];
      shift_two[slot] = (rotate[1] && slot >= 2) ? shift_one[(slot >= 2) ? slot - 2 : 0] : shift_one[slot];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] rotate;
      rotate = unit_rotate[(slot / WORD_LLRS)*3 +: 3];
      shifted[slot] = (rotate[2] && slot >= 4) ? shift_two[(slot >= 4) ? slot - 4 : 0] : shift_two[slot];
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int lane = 0; lane < WORD_LLRS; lane++) begin
        logic [LLR_BITS-1:0] value;
        value = shifted[unit*WORD_LLRS + lane];
        if (unit_first(unit, align_qm) && (3'(lane) < unit_rotate[unit*3 +: 3])) begin
          value = '0;
          for (int row = 0; row < ROWS; row++) begin
            if (unit_row(unit, align_qm) == row && row_merge[row]) begin
              value = held[row][lane*LLR_BITS +: LLR_BITS];
            end
          end
        end
        pass_data[(unit*WORD_LLRS + lane)*LLR_BITS +: LLR_BITS] = value;
      end
    end
  end

  // the open word leaves with the last word of its row or with the row's trailing word
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (row_capture[row] & pass_advance) begin
        for (int unit = 1; unit < UNITS; unit++) begin
          if (unit == row_end(row, align_qm)) begin
            held[row] <= row_capture_trailing[row] ? pass_data[unit*WORD_BITS +: WORD_BITS]
                                                   : pass_data[(unit - 1)*WORD_BITS +: WORD_BITS];
          end
        end
      end
    end
  end

endmodule
