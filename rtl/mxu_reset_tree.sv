// ============================================================================
// mxu_reset_tree.sv    Compute reset tree of equal depth
// ============================================================================

module mxu_reset_tree #(
  parameter int TILES        = 16,
  parameter int GROUPS       = 24,
  parameter int BRANCH_LOADS = 16
) (
  input  logic              clk,
  input  logic              root_reset,
  output logic [TILES-1:0]  tile_reset,
  output logic [GROUPS-1:0] group_reset
);

  localparam int BRANCHES = (GROUPS + BRANCH_LOADS - 1) / BRANCH_LOADS;

  logic [BRANCHES-1:0] branch_reset;

  // First level: one register per tile pin and per branch. Each tile
  // registers ctl_reset once more inside, so the tiles and the top's
  // groups below leave reset in the same cycle.
  always_ff @(posedge clk) begin
    tile_reset   <= {TILES{root_reset}};
    branch_reset <= {BRANCHES{root_reset}};
  end

  // Second level: one register per top register group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_reset[g] <= branch_reset[g / BRANCH_LOADS];
    end
  end

endmodule
