// ============================================================================
// mxu_compressor_3to2.sv     Row of full adders, carry-save
// ============================================================================

module mxu_compressor_3to2 #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum      = in0 ^ in1 ^ in2;
  assign majority = (in0[WIDTH-2:0] & in1[WIDTH-2:0])
                  | (in0[WIDTH-2:0] & in2[WIDTH-2:0])
                  | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);

  // Carries beyond the top bit are dropped, the frame is modulo 2^WIDTH
  assign carry    = {majority, 1'b0};

endmodule
