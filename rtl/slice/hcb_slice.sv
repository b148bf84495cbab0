module hcb_slice
  import hcb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // word writes, one bank per port and cycle
  input  logic [WRITE_PORTS-1:0]               write_valid,
  input  logic [WRITE_PORTS*BANK_BITS-1:0]     write_bank,
  input  logic [WRITE_PORTS*ROW_BITS-1:0]      write_row,
  input  logic [WRITE_PORTS*WORD_BITS-1:0]     write_data,
  input  logic [WRITE_PORTS*WORD_LLRS-1:0]     write_mask,
  input  logic [WRITE_PORTS-1:0]               write_plain,

  // codeblock end marker, after this cycle's writes
  input  logic                                 marker_valid,

  // bank queue credits
  output logic [BANKS_PER_SLICE-1:0]           credit_return,

  // committed codeblocks
  output logic                                 commit_valid,

  // readout command
  input  logic                                 read_valid,
  input  logic [GROUP_BITS-1:0]                read_base,
  input  logic [RANGE_BITS-1:0]                read_groups,

  // drain one group, with its prior words and lane flags
  input  logic                                 release_valid,
  input  logic [DRAIN_BITS-1:0]                prior_data,
  input  logic [2*WORD_LLRS-1:0]               release_filler,
  input  logic [2*WORD_LLRS-1:0]               release_zero,

  // combined group
  output logic                                 drain_valid,
  output logic [DRAIN_BITS-1:0]                drain_data,

  // scan
  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0]         scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0]         scan_out
);

  // Reads in flight count against the hold buffer. A read lands seven cycles
  // after the release that freed its slot is registered, so 7 groups keep
  // one release per cycle.
  localparam int HOLD_GROUPS = 8;

  logic                                        slice_rst_n;

  logic [WRITE_PORTS-1:0]                      port_valid;
  logic [WRITE_PORTS*BANK_BITS-1:0]            port_bank;
  logic [WRITE_PORTS*ROW_BITS-1:0]             port_row;
  logic [WRITE_PORTS*WORD_BITS-1:0]            port_data;
  logic [WRITE_PORTS*WORD_LLRS-1:0]            port_mask;
  logic [WRITE_PORTS-1:0]                      port_plain;
  logic                                        marker;

  logic                                        command_valid;
  logic [GROUP_BITS-1:0]                       command_base;
  logic [RANGE_BITS-1:0]                       command_groups;

  logic                                        release_taken;
  logic [DRAIN_BITS-1:0]                       release_prior;
  logic [2*WORD_LLRS-1:0]                      release_filler_lanes;
  logic [2*WORD_LLRS-1:0]                      release_zero_lanes;

  logic [BANKS_PER_SLICE-1:0]                  push;
  logic [BANKS_PER_SLICE-1:0]                  push_word;
  logic [BANKS_PER_SLICE-1:0]                  push_plain;
  logic [BANKS_PER_SLICE-1:0]                  push_marker;
  logic [BANKS_PER_SLICE-1:0][ROW_BITS-1:0]    push_row;
  logic [BANKS_PER_SLICE-1:0][WORD_BITS-1:0]   push_data;
  logic [BANKS_PER_SLICE-1:0][WORD_LLRS-1:0]   push_mask;

  logic [BANKS_PER_SLICE-1:0]                  entry_issue;
  logic [BANKS_PER_SLICE-1:0]                  marker_issue;
  logic [BANKS_PER_SLICE-1:0][WORD_BITS-1:0]   bank_readout;

  logic                                        commit_pulse;
  logic [PAIRS-1:0]                            ticket;
  logic [ROW_BITS-1:0]                         ticket_row;
  logic                                        hold_write;

  // input registers
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      port_valid <= '0;
      marker <= 1'b0;
      command_valid <= 1'b0;
      release_taken <= 1'b0;
    end else begin
      port_valid <= write_valid;
      marker <= marker_valid;
      command_valid <= read_valid;
      release_taken <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_bank <= write_bank;
    port_row <= write_row;
    port_data <= write_data;
    port_mask <= write_mask;
    port_plain <= write_plain;
    command_base <= read_base;
    command_groups <= read_groups;
    release_prior <= prior_data;
    release_filler_lanes <= release_filler;
    release_zero_lanes <= release_zero;
  end

  // write path
  hcb_write_router u_router (
    .port_valid  (port_valid),
    .port_bank   (port_bank),
    .port_row    (port_row),
    .port_data   (port_data),
    .port_mask   (port_mask),
    .port_plain  (port_plain),
    .marker      (marker),
    .push        (push),
    .push_word   (push_word),
    .push_plain  (push_plain),
    .push_marker (push_marker),
    .push_row    (push_row),
    .push_data   (push_data),
    .push_mask   (push_mask)
  );

  for (genvar b = 0; b < BANKS_PER_SLICE; b++) begin : g_bank
    hcb_bank u_bank (
      .clk            (clk),
      .rst_n          (slice_rst_n),
      .scan_en        (scan_en),
      .push           (push[b]),
      .push_word      (push_word[b]),
      .push_plain     (push_plain[b]),
      .push_marker    (push_marker[b]),
      .push_row       (push_row[b]),
      .push_data      (push_data[b]),
      .push_mask      (push_mask[b]),
      .readout_ticket (ticket[b/2]),
      .readout_row    (ticket_row),
      .entry_issue    (entry_issue[b]),
      .marker_issue   (marker_issue[b]),
      .readout_word   (bank_readout[b])
    );
  end

  // credits
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= entry_issue;
    end
  end

  // commit
  hcb_commit u_commit (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .marker_issue (marker_issue),
    .commit_pulse (commit_pulse),
    .commit_valid (commit_valid)
  );

  // readout
  hcb_read_engine #(
    .HOLD_GROUPS (HOLD_GROUPS)
  ) u_read_engine (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .read_valid    (command_valid),
    .read_base     (command_base),
    .read_groups   (command_groups),
    .commit_pulse  (commit_pulse),
    .release_valid (release_taken),
    .ticket        (ticket),
    .ticket_row    (ticket_row),
    .hold_write    (hold_write)
  );

  hcb_drain #(
    .HOLD_GROUPS (HOLD_GROUPS)
  ) u_drain (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .bank_readout   (bank_readout),
    .hold_write     (hold_write),
    .release_valid  (release_taken),
    .prior_data     (release_prior),
    .release_filler (release_filler_lanes),
    .release_zero   (release_zero_lanes),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
