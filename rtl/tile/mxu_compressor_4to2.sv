// ============================================================================
// mxu_compressor_4to2.sv     Row of 4:2 compressors, carry-save
// ============================================================================

module mxu_compressor_4to2 #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] quad;
  logic [WIDTH-2:0] transfer;
  logic [WIDTH-1:0] chain;

  // Balanced XOR tree, three levels to the sum
  assign pair_low  = in0 ^ in1;
  assign pair_high = in2 ^ in3;
  assign quad      = pair_low ^ pair_high;

  // Lateral carry to the next bit, independent of the incoming one
  assign transfer  = (in0[WIDTH-2:0] & in1[WIDTH-2:0])
                   | (in0[WIDTH-2:0] & in2[WIDTH-2:0])
                   | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
  assign chain     = {transfer, 1'b0};

  assign sum       = quad ^ chain;

  // Majority of (in0 ^ in1 ^ in2, in3, chain) as a select on quad
  assign carry     = {(quad[WIDTH-2:0] & chain[WIDTH-2:0]) | (~quad[WIDTH-2:0] & in3[WIDTH-2:0]), 1'b0};

endmodule
