module hcb_tracker
  import hcb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // headers from ingress
  input  logic                        header_valid,
  input  logic [1:0]                  header_kind,
  input  logic [ID_BITS-1:0]          header_id,
  input  logic                        header_prior,
  input  logic [RANGE_BITS-1:0]       header_first,
  input  logic [RANGE_BITS-1:0]       header_groups,
  input  logic [POS_BITS-1:0]         header_ncb,
  input  logic [POS_BITS-1:0]         header_filler_start,
  input  logic [POS_BITS-1:0]         header_filler_count,
  input  logic [31:0]                 header_data,
  output logic                        header_grant,
  output logic [GROUP_BITS-1:0]       grant_base,

  // configuration write, and the value a status read keeps
  output logic                        config_write,
  output logic [7:0]                  config_address,
  output logic [31:0]                 config_data,
  output logic [7:0]                  snapshot_address,
  input  logic [31:0]                 snapshot_data,

  // end of each accepted codeblock's stream
  input  logic                        end_valid,
  input  logic                        end_misframed,

  // readout command to every slice
  output logic                        read_valid,
  output logic [GROUP_BITS-1:0]       read_base,
  output logic [RANGE_BITS-1:0]       read_groups,

  // codeblock expecting a prior, or a rejected header that no longer does
  output logic                        prior_push,
  output logic [ID_BITS-1:0]          prior_push_id,
  output logic [RANGE_BITS-1:0]       prior_push_groups,
  output logic                        prior_cancel,

  // slice commits
  input  logic [SLICES-1:0]           commit_valid,

  // oldest entry not yet taken by readout
  output logic                        entry_valid,
  output logic [1:0]                  entry_kind,
  output logic [ID_BITS-1:0]          entry_id,
  output logic                        entry_prior,
  output logic [RANGE_BITS-1:0]       entry_first,
  output logic [RANGE_BITS-1:0]       entry_groups,
  output logic [GROUP_BITS-1:0]       entry_base,
  output logic [POS_BITS-1:0]         entry_filler_start,
  output logic [POS_BITS:0]           entry_filler_end,
  output logic [POS_BITS-1:0]         entry_ncb,
  output logic [31:0]                 entry_snapshot,
  input  logic                        entry_take,
  input  logic                        entry_done,

  // state of the oldest accepted codeblock
  output logic                        committed,
  output logic                        ended,
  output logic                        ended_misframed,
  input  logic                        start_accepted,

  // region read out
  input  logic                        free_valid,
  input  logic [RANGE_BITS-1:0]       free_groups
);

  // entry kinds follow header_kind, configuration writes take no entry
  localparam logic [1:0] ENTRY_ACCEPTED = 2'd0;
  localparam logic [1:0] ENTRY_REJECTED = 2'd1;
  localparam logic [1:0] ENTRY_CONFIG = 2'd2;

  localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES);
  localparam int PARAM_BITS = 2 * RANGE_BITS + GROUP_BITS + 3 * POS_BITS + 1;
  localparam int ENTRY_BITS = 2 + ID_BITS + 1 + PARAM_BITS;

  // ingress holds the header fields until the cycle after the grant
  logic                   pending;

  // grant
  logic                   candidate;
  logic                   needs_entry;
  logic                   needs_ring;
  logic                   ring_room;
  logic [GROUP_BITS-1:0]  ring_base;
  logic [INDEX_BITS:0]    entry_count;
  logic                   grant;
  logic                   push;
  logic                   entry_write;

  assign candidate = header_valid | pending;
  assign needs_entry = header_kind != ENTRY_CONFIG;
  assign needs_ring = header_kind == ENTRY_ACCEPTED;
  assign grant = candidate & (!needs_entry | !entry_count[INDEX_BITS]) & (!needs_ring | ring_room);
  assign push = grant & needs_entry;

  hcb_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_groups (header_groups),
    .room           (ring_room),
    .allocate       (grant & needs_ring),
    .base           (ring_base),
    .release_valid  (free_valid),
    .release_groups (free_groups)
  );

  assign config_write = grant & (header_kind == ENTRY_CONFIG);
  assign config_address = header_id;
  assign config_data = header_data;
  assign snapshot_address = header_id;
  assign prior_cancel = header_valid & (header_kind == ENTRY_REJECTED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      entry_write <= 1'b0;
      header_grant <= 1'b0;
      read_valid <= 1'b0;
      prior_push <= 1'b0;
    end else begin
      pending <= candidate & !grant;
      entry_write <= push;
      header_grant <= grant;
      read_valid <= grant & needs_ring;
      prior_push <= grant & needs_ring & header_prior;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_base <= ring_base;
      prior_push_id <= header_id;
      read_groups <= header_groups;
    end
  end

  assign read_base = grant_base;
  assign prior_push_groups = read_groups;

  // entry store
  logic [INDEX_BITS:0]    tail;
  logic [INDEX_BITS:0]    take;
  logic [POS_BITS:0]      filler_end;
  logic [PARAM_BITS-1:0]  params_in;
  logic [PARAM_BITS-1:0]  entry_params;
  logic [ENTRY_BITS-1:0]  entry_in;
  logic [ENTRY_BITS-1:0]  entry_store [TRACKER_ENTRIES];
  logic [ENTRY_BITS-1:0]  entry_out;

  // The entry is formed in a register at the grant and copied into its slot in the next cycle, so
  // the header fields and the kind decode do not drive all 32 slots directly. A status read keeps
  // its snapshot where a codeblock keeps its range.
  assign filler_end = (POS_BITS+1)'(header_filler_start) + (POS_BITS+1)'(header_filler_count);
  assign params_in = needs_ring ? {header_first, header_groups, ring_base, header_filler_start, filler_end, header_ncb}
                                : PARAM_BITS'(snapshot_data);

  always_ff @(posedge clk) begin
    if (grant) begin
      entry_in <= {header_kind, header_id, header_prior, params_in};
    end
  end

  for (genvar index = 0; index < TRACKER_ENTRIES; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_BITS-1:0]  stored;

    hcb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write & (tail[INDEX_BITS-1:0] == INDEX_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_in;
    end

    assign entry_store[index] = stored;
  end

  assign entry_valid = take != tail;
  assign entry_out = entry_store[take[INDEX_BITS-1:0]];
  assign {entry_kind, entry_id, entry_prior, entry_params} = entry_out;
  assign {entry_first, entry_groups, entry_base, entry_filler_start, entry_filler_end, entry_ncb} = entry_params;
  assign entry_snapshot = entry_params[31:0];

  // an entry stays counted until readout has issued its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      take <= '0;
      entry_count <= '0;
    end else begin
      if (entry_write) begin
        tail <= tail + 1'b1;
      end
      if (entry_take) begin
        take <= take + 1'b1;
      end
      entry_count <= entry_count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(entry_done);
    end
  end

  // commits per slice
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [SLICES-1:0]      commit_pulse;
  logic [COUNT_BITS-1:0]  commit_count [SLICES];
  logic [SLICES-1:0]      slice_committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pulse <= '0;
    end else begin
      commit_pulse <= commit_valid;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_commit
    assign slice_committed[slice] = commit_pulse[slice] | (commit_count[slice] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_count[slice] <= '0;
      end else begin
        commit_count[slice] <= commit_count[slice] + COUNT_BITS'(commit_pulse[slice]) - COUNT_BITS'(start_accepted);
      end
    end
  end

  assign committed = &slice_committed;

  // misframed flag of each accepted codeblock, in order
  logic [TRACKER_ENTRIES-1:0]  end_flags;
  logic [INDEX_BITS:0]         end_tail;
  logic [INDEX_BITS:0]         end_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_tail <= '0;
      end_head <= '0;
    end else begin
      if (end_valid) begin
        end_tail <= end_tail + 1'b1;
      end
      if (start_accepted) begin
        end_head <= end_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_flags[end_tail[INDEX_BITS-1:0]] <= end_misframed;
    end
  end

  assign ended = end_head != end_tail;
  assign ended_misframed = end_flags[end_head[INDEX_BITS-1:0]];

endmodule
