module hcb_read_engine
  import hcb_pkg::*;
#(
  parameter int HOLD_GROUPS = 8
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // readout commands and commits, in codeblock order
  input  logic                   read_valid,
  input  logic [GROUP_BITS-1:0]  read_base,
  input  logic [RANGE_BITS-1:0]  read_groups,
  input  logic                   commit_pulse,

  // one held group leaves per release
  input  logic                   release_valid,

  // bank pairs to read, the row two cycles later, and the hold write
  output logic [PAIRS-1:0]       ticket,
  output logic [ROW_BITS-1:0]    ticket_row,
  output logic                   hold_write
);

  localparam int COMMAND_BITS = $clog2(TRACKER_ENTRIES);
  localparam int COMMAND_FILL_BITS = $clog2(TRACKER_ENTRIES + 1);
  localparam int HOLD_FILL_BITS = $clog2(HOLD_GROUPS + 1);

  logic [GROUP_BITS-1:0]         command_base [TRACKER_ENTRIES];
  logic [RANGE_BITS-1:0]         command_groups [TRACKER_ENTRIES];
  logic [COMMAND_BITS-1:0]       command_write;
  logic [COMMAND_BITS-1:0]       command_read;
  logic [COMMAND_FILL_BITS-1:0]  command_fill;

  logic                          active;
  logic [GROUP_BITS-1:0]         group;
  logic [RANGE_BITS-1:0]         groups_left;
  logic [COMMAND_FILL_BITS-1:0]  commits_ready;
  logic [HOLD_FILL_BITS-1:0]     hold_used;
  logic                          last_go;
  logic [PAIR_BITS-1:0]          last_pair;

  logic [PAIR_BITS-1:0]          pair;
  logic                          committed;
  logic                          hold_free;
  logic                          pair_free;
  logic                          go;
  logic                          finish;
  logic                          load;

  logic [ROW_BITS-1:0]           row_delay;
  logic [4:0]                    ticket_stage;

  // command queue
  always_ff @(posedge clk) begin
    if (read_valid) begin
      command_base[command_write] <= read_base;
      command_groups[command_write] <= read_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= '0;
      command_read <= '0;
      command_fill <= '0;
    end else begin
      if (read_valid) begin
        command_write <= command_write + 1'b1;
      end
      if (load) begin
        command_read <= command_read + 1'b1;
      end
      command_fill <= command_fill + COMMAND_FILL_BITS'(read_valid) - COMMAND_FILL_BITS'(load);
    end
  end

  // group walk
  // Back to back tickets to one pair would put a read on the previous clear,
  // so the second waits a cycle. Groups of one region, or of regions that
  // follow each other in the ring, never meet this.
  assign pair = group_pair(group);
  assign committed = commits_ready != '0 || commit_pulse;
  assign hold_free = hold_used != HOLD_FILL_BITS'(HOLD_GROUPS);
  assign pair_free = !(last_go && last_pair == pair);
  assign go = active && committed && hold_free && pair_free;
  assign finish = go && groups_left == RANGE_BITS'(1);
  assign load = command_fill != '0 && (!active || finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      groups_left <= '0;
      commits_ready <= '0;
      hold_used <= '0;
      last_go <= 1'b0;
    end else begin
      if (load) begin
        active <= 1'b1;
        group <= command_base[command_read];
        groups_left <= command_groups[command_read];
      end else if (finish) begin
        active <= 1'b0;
      end else if (go) begin
        group <= group + 1'b1;
        groups_left <= groups_left - 1'b1;
      end
      commits_ready <= commits_ready + COMMAND_FILL_BITS'(commit_pulse) - COMMAND_FILL_BITS'(finish);
      hold_used <= hold_used + HOLD_FILL_BITS'(go) - HOLD_FILL_BITS'(release_valid);
      last_go <= go;
    end
  end

  always_ff @(posedge clk) begin
    last_pair <= pair;
  end

  // tickets
  always_comb begin
    for (int index = 0; index < PAIRS; index++) begin
      ticket[index] = go && pair == PAIR_BITS'(index);
    end
  end

  always_ff @(posedge clk) begin
    row_delay <= group_row(group);
    ticket_row <= row_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_stage <= '0;
    end else begin
      ticket_stage <= {ticket_stage[3:0], go};
    end
  end

  assign hold_write = ticket_stage[4];

endmodule
