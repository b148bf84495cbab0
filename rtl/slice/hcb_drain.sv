module hcb_drain
  import hcb_pkg::*;
#(
  parameter int HOLD_GROUPS = 8
)
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // read words from the banks, zero except at the read pair
  input  logic [BANKS_PER_SLICE-1:0][WORD_BITS-1:0]  bank_readout,
  input  logic                                       hold_write,

  // release, from the slice input registers
  input  logic                                       release_valid,
  input  logic [DRAIN_BITS-1:0]                      prior_data,
  input  logic [2*WORD_LLRS-1:0]                     release_filler,
  input  logic [2*WORD_LLRS-1:0]                     release_zero,

  output logic                                       drain_valid,
  output logic [DRAIN_BITS-1:0]                      drain_data
);

  localparam int SLOT_BITS = $clog2(HOLD_GROUPS);

  logic [DRAIN_BITS-1:0]                    read_pair;
  logic [HOLD_GROUPS-1:0][DRAIN_BITS-1:0]   held;
  logic [SLOT_BITS-1:0]                     write_slot;
  logic [SLOT_BITS-1:0]                     read_slot;
  logic [DRAIN_BITS-1:0]                    head;
  logic [DRAIN_BITS-1:0]                    combined;
  logic                                     drain_clk;

  // read pair, even banks hold half 0
  always_comb begin
    read_pair = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      read_pair[(bank % 2)*WORD_BITS +: WORD_BITS] = read_pair[(bank % 2)*WORD_BITS +: WORD_BITS] | bank_readout[bank];
    end
  end

  // hold buffer
  for (genvar slot = 0; slot < HOLD_GROUPS; slot++) begin : g_hold
    logic                   hold_enable;
    logic                   hold_clk;
    logic [DRAIN_BITS-1:0]  words;

    assign hold_enable = hold_write && write_slot == SLOT_BITS'(slot);

    hcb_clock_gate u_gate (
      .clk       (clk),
      .enable    (hold_enable),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      words <= read_pair;
    end

    assign held[slot] = words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (hold_write) begin
        write_slot <= write_slot + 1'b1;
      end
      if (release_valid) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // combine with the prior
  assign head = held[read_slot];

  always_comb begin
    for (int lane = 0; lane < 2*WORD_LLRS; lane++) begin
      if (release_zero[lane]) begin
        combined[lane*LLR_BITS +: LLR_BITS] = '0;
      end else if (release_filler[lane]) begin
        combined[lane*LLR_BITS +: LLR_BITS] = LLR_MAX;
      end else begin
        combined[lane*LLR_BITS +: LLR_BITS] = saturate_add(head[lane*LLR_BITS +: LLR_BITS], prior_data[lane*LLR_BITS +: LLR_BITS]);
      end
    end
  end

  // drain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= release_valid;
    end
  end

  hcb_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (release_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= combined;
  end

endmodule
