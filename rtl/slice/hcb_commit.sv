module hcb_commit
  import hcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [BANKS_PER_SLICE-1:0]  marker_issue,
  output logic                        commit_pulse,
  output logic                        commit_valid
);

  localparam int COUNT_BITS = $clog2(TRACKER_ENTRIES + 1);

  logic [BANKS_PER_SLICE-1:0][COUNT_BITS-1:0]  marker_count;
  logic [BANKS_PER_SLICE-1:0]                  marker_seen;
  logic                                        commit_now;
  logic [1:0]                                  commit_delay;

  // marker counts
  always_comb begin
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      marker_seen[bank] = marker_count[bank] != '0;
    end
  end

  assign commit_now = &marker_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
        marker_count[bank] <= marker_count[bank] + COUNT_BITS'(marker_issue[bank]) - COUNT_BITS'(commit_now);
      end
    end
  end

  // commit out
  // The read engine starts on commit_pulse. The pin is held back three more
  // cycles so that a release, which the top sends two cycles after the pin,
  // finds the first group already in the hold buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= 1'b0;
      commit_delay <= '0;
      commit_valid <= 1'b0;
    end else begin
      commit_pulse <= commit_now;
      commit_delay <= {commit_delay[0], commit_pulse};
      commit_valid <= commit_delay[1];
    end
  end

endmodule
