module hcb_allocator
  import hcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // region request at the grant
  input  logic [RANGE_BITS-1:0]  request_groups,
  output logic                   room,
  input  logic                   allocate,
  output logic [GROUP_BITS-1:0]  base,

  // region read out
  input  logic                   release_valid,
  input  logic [RANGE_BITS-1:0]  release_groups
);

  logic [GROUP_BITS:0]   free_groups;
  logic [GROUP_BITS+1:0] remaining;
  logic [GROUP_BITS:0]   returned;
  logic [GROUP_BITS:0]   kept_sum;
  logic [GROUP_BITS:0]   taken_sum;

  // both sums are formed before the grant is known, which then only selects one
  assign remaining = (GROUP_BITS+2)'(free_groups) - (GROUP_BITS+2)'(request_groups);
  assign room = !remaining[GROUP_BITS+1];
  assign returned = release_valid ? (GROUP_BITS+1)'(release_groups) : '0;
  assign kept_sum = free_groups + returned;
  assign taken_sum = remaining[GROUP_BITS:0] + returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      free_groups <= (GROUP_BITS+1)'(RING_GROUPS);
    end else begin
      if (allocate) begin
        base <= base + GROUP_BITS'(request_groups);
      end
      free_groups <= allocate ? taken_sum : kept_sum;
    end
  end

endmodule
