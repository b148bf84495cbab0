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

  // row r starts at slot 64 r / Qm, or 16 r for Qm = 6; slot r + i holds lane r + i Qm
  function automatic int source_lane(input int slot, input logic [3:0] qm, input logic [2:0] phase);
    int row;
    int index;
    int first;
    unique case (qm)
      4'd1: return (slot < 64) ? slot : -1;
      4'd2: return (slot < 64) ? slot / 32 + 2 * (slot % 32) : -1;
      4'd4: return (slot < 64) ? slot / 16 + 4 * (slot % 16) : -1;
      4'd8: return (slot < 64) ? slot / 8 + 8 * (slot % 8) : -1;
      4'd6: begin
        row = slot / 16;
        index = slot % 16;
        first = (row - int'(phase) + 6) % 6;
        return (first + 6 * index < 64) ? first + 6 * index : -1;
      end
      default: return -1;
    endcase
  endfunction

  logic [SLOTS*LLR_BITS-1:0] split;

  always_comb begin
    split = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < BEAT_LLRS; lane++) begin
        if (source_lane(slot, delay_qm, delay_phase) == lane) begin
          split[slot*LLR_BITS +: LLR_BITS] = delay_data[lane*LLR_BITS +: LLR_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rows_load) begin
      row_data <= split;
    end
  end

endmodule
