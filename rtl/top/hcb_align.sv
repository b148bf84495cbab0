module hcb_align
  import hcb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   queue_full,

  // row streams from the deinterleaver
  input  logic [12*WORD_BITS-1:0]                row_data,

  // word forming from the address stage
  input  logic [3:0]                             align_qm,
  input  logic [12*3-1:0]                        unit_rotate,
  input  logic [11:0]                            unit_merge,
  input  logic [7:0]                             row_capture,
  input  logic [7:0]                             row_capture_unit,
  input  logic [SLICES*4*25-1:0]                 slot_select,

  // word data per slice, two rows of four ports
  output logic [SLICES*8*WORD_BITS-1:0]          slot_data
);

  localparam int ROWS = 8;
  localparam int UNITS = 12;
  localparam int CANDIDATES = UNITS + ROWS;

  function automatic int units_per_row(input logic [3:0] qm);
    unique case (qm)
      4'd1: return 8;
      4'd2: return 4;
      4'd4: return 2;
      4'd6: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int unit_row(input int unit, input logic [3:0] qm);
    unique case (qm)
      4'd1: return 0;
      4'd2: return unit / 4;
      4'd4: return unit / 2;
      4'd6: return unit / 2;
      default: return (unit < ROWS) ? unit : ROWS - 1;
    endcase
  endfunction

  function automatic logic unit_leads(input int unit, input logic [3:0] qm);
    unique case (qm)
      4'd1: return unit == 0;
      4'd2: return unit % 4 == 0;
      4'd4: return unit % 2 == 0;
      4'd6: return unit % 2 == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [3:0] row_last_unit(input int row, input logic [3:0] qm);
    unique case (qm)
      4'd1: return 4'd7;
      4'd2: return (row < 2) ? 4'(4 * row + 3) : 4'd7;
      4'd4: return (row < 4) ? 4'(2 * row + 1) : 4'd7;
      4'd6: return (row < 6) ? 4'(2 * row + 1) : 4'd11;
      default: return 4'(row);
    endcase
  endfunction

  function automatic int port_of(input int candidate);
    return (candidate + candidate / 4) % 4;
  endfunction

  logic [WORD_BITS-1:0] held [ROWS];

  // rotate each unit so that slot j lands on lane (j + rotate) mod 8
  logic [WORD_BITS-1:0] rotated [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      logic [2:0] rotate;
      rotate = unit_rotate[unit*3 +: 3];
      for (int lane = 0; lane < WORD_LLRS; lane++) begin
        logic [2:0] source;
        source = 3'(lane) - rotate;
        rotated[unit][lane*LLR_BITS +: LLR_BITS] = row_data[(unit*WORD_LLRS + int'(source))*LLR_BITS +: LLR_BITS];
      end
    end
  end

  // candidate words: upper lanes from the unit, lower lanes from the unit before or the held word
  logic [WORD_BITS-1:0] words [CANDIDATES];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      logic [2:0] rotate;
      rotate = unit_rotate[unit*3 +: 3];
      for (int lane = 0; lane < WORD_LLRS; lane++) begin
        logic [LLR_BITS-1:0] lower;
        if (unit_merge[unit]) begin
          lower = held[unit_row(unit, align_qm)][lane*LLR_BITS +: LLR_BITS];
        end else if (unit > 0 && !unit_leads(unit, align_qm)) begin
          lower = rotated[(unit > 0) ? unit - 1 : 0][lane*LLR_BITS +: LLR_BITS];
        end else begin
          lower = '0;
        end
        words[unit][lane*LLR_BITS +: LLR_BITS] = (3'(lane) >= rotate) ? rotated[unit][lane*LLR_BITS +: LLR_BITS] : lower;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      logic [WORD_BITS-1:0] last_rotated;
      logic [2:0]           rotate;
      last_rotated = '0;
      rotate = 3'd0;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (4'(unit) == row_last_unit(row, align_qm)) begin
          last_rotated = rotated[unit];
          rotate = unit_rotate[unit*3 +: 3];
        end
      end
      for (int lane = 0; lane < WORD_LLRS; lane++) begin
        words[UNITS + row][lane*LLR_BITS +: LLR_BITS] = (3'(lane) < rotate) ? last_rotated[lane*LLR_BITS +: LLR_BITS] : '0;
      end
    end
  end

  // slot data: row 0 slots choose among all candidates, row 1 slots among the five of their port
  always_comb begin
    slot_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        int choice;
        choice = 0;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
          if (slot_select[(slice*4 + port)*20 + candidate]) begin
            slot_data[(slice*8 + port)*WORD_BITS +: WORD_BITS] = slot_data[(slice*8 + port)*WORD_BITS +: WORD_BITS]
                                                                 | words[candidate];
          end
          if (port_of(candidate) == port) begin
            if (slot_select[SLICES*4*20 + (slice*4 + port)*5 + choice]) begin
              slot_data[(slice*8 + 4 + port)*WORD_BITS +: WORD_BITS] = slot_data[(slice*8 + 4 + port)*WORD_BITS +: WORD_BITS]
                                                                       | words[candidate];
            end
            choice++;
          end
        end
      end
    end
  end

  // partial word of each row, carried to the next beat
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (row_capture[row] & !queue_full) begin
        held[row] <= words[UNITS + row];
        for (int unit = 0; unit < UNITS; unit++) begin
          if (row_capture_unit[row] && 4'(unit) == row_last_unit(row, align_qm)) begin
            held[row] <= words[unit];
          end
        end
      end
    end
  end

endmodule
