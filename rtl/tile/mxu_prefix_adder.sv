// ============================================================================
// mxu_prefix_adder.sv     Kogge-Stone carry-propagate adder
// ============================================================================

module mxu_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group generate and propagate, level l spans 2^l bits
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign group_generate[0]  = in0 & in1;
  assign group_propagate[0] = in0 ^ in1;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    assign group_generate[l+1][SPAN-1:0]  = group_generate[l][SPAN-1:0];
    assign group_propagate[l+1][SPAN-1:0] = group_propagate[l][SPAN-1:0];

    for (genvar i = SPAN; i < WIDTH; i++) begin : g_bit
      assign group_generate[l+1][i]  = group_generate[l][i]
                                     | (group_propagate[l][i] & group_generate[l][i-SPAN]);
      assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-SPAN];
    end
  end

  // Carries beyond the top bit are dropped
  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
