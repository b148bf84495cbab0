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

  logic [GROUP_BITS:0] free_groups;
  logic [GROUP_BITS:0] taken;
  logic [GROUP_BITS:0] returned;

  assign room = free_groups >= (GROUP_BITS+1)'(request_groups);
  assign taken = allocate ? (GROUP_BITS+1)'(request_groups) : '0;
  assign returned = release_valid ? (GROUP_BITS+1)'(release_groups) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      free_groups <= (GROUP_BITS+1)'(RING_GROUPS);
    end else begin
      if (allocate) begin
        base <= base + GROUP_BITS'(request_groups);
      end
      free_groups <= free_groups - taken + returned;
    end
  end

endmodule
