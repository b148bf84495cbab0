module hcb_deinterleave
  import hcb_pkg::*;
(
  input  logic                         clk,

  // loads from the address stage
  input  logic                         delay_load,
  input  logic                         rows_load,

  // beat from ingress
  input  logic [BEAT_BITS-1:0]         beat_data,
  input  logic [3:0]                   beat_qm,
  input  logic [2:0]                   beat_phase,

  // row streams, eighteen units of eight slots
  output logic [18*WORD_BITS-1:0]      row_data
);

  localparam int UNITS = 18;

  logic [BEAT_BITS-1:0] delay_data;
  logic [3:0]           delay_qm;
  logic [2:0]           delay_phase;

  always_ff @(posedge clk) begin
    if (delay_load) begin
      delay_data <= beat_data;
      delay_qm <= beat_qm;
      delay_phase <= beat_phase;
    end
  end

  // unit v belongs to row v / T and holds llrs 8 (v mod T) onwards of that row, with T = 9, 5, 3, 3
  // and 2 for Qm = 1, 2, 4, 6 and 8; the last unit of each row stays empty for the row's trailing word
  function automatic int source_lane(input int qm, input int phase, input int unit, input int slot);
    int span;
    int row;
    int index;
    int lane;
    span = (qm == 1) ? 9 : (qm == 2) ? 5 : (qm == 8) ? 2 : 3;
    row = unit / span;
    index = 8 * (unit % span) + slot;
    if (unit % span == span - 1) begin
      return -1;
    end
    if (qm == 6) begin
      if (row >= 6) begin
        return -1;
      end
      lane = (row - phase + 6) % 6 + 6 * index;
    end else begin
      if (row >= qm) begin
        return -1;
      end
      lane = row + qm * index;
    end
    return (lane < 64) ? lane : -1;
  endfunction

  // units that no modulation order fills
  function automatic logic unit_used(input int unit);
    return (unit != 11) && (unit != 17);
  endfunction

  logic [UNITS*WORD_BITS-1:0] split;

  always_comb begin
    split = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int slot = 0; slot < WORD_LLRS; slot++) begin
        logic [LLR_BITS-1:0] value;
        value = '0;
        for (int qm = 1; qm <= 8; qm++) begin
          for (int phase = 0; phase < 6; phase += 2) begin
            if ((qm == 1 || qm == 2 || qm == 4 || qm == 6 || qm == 8) && (qm == 6 || phase == 0)
                && source_lane(qm, phase, unit, slot) >= 0 && delay_qm == 4'(qm)
                && (qm != 6 || delay_phase == 3'(phase))) begin
              value = delay_data[source_lane(qm, phase, unit, slot)*LLR_BITS +: LLR_BITS];
            end
          end
        end
        split[(unit*WORD_LLRS + slot)*LLR_BITS +: LLR_BITS] = value;
      end
    end
  end

  // row streams are held inverted: the split reads the delay register through the flip-flop's
  // inverted output, and the aligner then reads these through theirs, so neither needs an inverter
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    if (unit_used(unit)) begin : g_used
      logic [WORD_BITS-1:0] row_data_n;

      always_ff @(posedge clk) begin
        if (rows_load) begin
          row_data_n <= ~split[unit*WORD_BITS +: WORD_BITS];
        end
      end

      assign row_data[unit*WORD_BITS +: WORD_BITS] = ~row_data_n;
    end else begin : g_empty
      assign row_data[unit*WORD_BITS +: WORD_BITS] = '0;
    end
  end

endmodule
