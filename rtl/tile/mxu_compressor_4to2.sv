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

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] transfer;
  logic [WIDTH-1:0] chain;
  logic [WIDTH-2:0] majority;

  // First full adder, lateral carry to the next bit
  assign partial  = in0 ^ in1 ^ in2;
  assign transfer = (in0[WIDTH-2:0] & in1[WIDTH-2:0])
                  | (in0[WIDTH-2:0] & in2[WIDTH-2:0])
                  | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
  assign chain    = {transfer, 1'b0};

  // Second full adder
  assign sum      = partial ^ in3 ^ chain;
  assign majority = (partial[WIDTH-2:0] & in3[WIDTH-2:0])
                  | (partial[WIDTH-2:0] & chain[WIDTH-2:0])
                  | (in3[WIDTH-2:0] & chain[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
