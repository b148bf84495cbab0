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

  // row streams, twelve units of eight slots
  output logic [12*WORD_BITS-1:0]      row_data
);

  localparam int SLOTS = 12 * WORD_LLRS;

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

  // row r starts at slot 64 r / Qm, or 16 r for Qm = 6, and its llr i is lane r + i Qm
  logic [SLOTS*LLR_BITS-1:0] split;

  always_comb begin
    split = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      unique case (delay_qm)
        4'd1: begin
          if (slot < 64) begin
            split[slot*LLR_BITS +: LLR_BITS] = delay_data[slot*LLR_BITS +: LLR_BITS];
          end
        end
        4'd2: begin
          if (slot < 64) begin
            split[slot*LLR_BITS +: LLR_BITS] = delay_data[(slot / 32 + 2 * (slot % 32))*LLR_BITS +: LLR_BITS];
          end
        end
        4'd4: begin
          if (slot < 64) begin
            split[slot*LLR_BITS +: LLR_BITS] = delay_data[(slot / 16 + 4 * (slot % 16))*LLR_BITS +: LLR_BITS];
          end
        end
        4'd8: begin
          if (slot < 64) begin
            split[slot*LLR_BITS +: LLR_BITS] = delay_data[(slot / 8 + 8 * (slot % 8))*LLR_BITS +: LLR_BITS];
          end
        end
        4'd6: begin
          for (int phase = 0; phase < 6; phase += 2) begin
            if (delay_phase == 3'(phase) && slot / 16 < 6 && (slot / 16 - phase + 6) % 6 + 6 * (slot % 16) < 64) begin
              split[slot*LLR_BITS +: LLR_BITS] = delay_data[((slot / 16 - phase + 6) % 6 + 6 * (slot % 16))*LLR_BITS +: LLR_BITS];
            end
          end
        end
        default: begin
          split[slot*LLR_BITS +: LLR_BITS] = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rows_load) begin
      row_data <= split;
    end
  end

endmodule
