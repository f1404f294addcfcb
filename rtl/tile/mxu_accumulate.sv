// ============================================================================
// mxu_accumulate.sv     Aligned term and next accumulator value
// ============================================================================

module mxu_accumulate (
  input  logic [19:0] dot,
  input  logic [4:0]  distance,
  input  logic        first,
  input  logic [31:0] accumulator,
  output logic [31:0] accumulator_next
);

  logic signed [31:0] framed;
  logic signed [31:0] term;
  logic        [31:0] addend;

  // Dot product at bit 6, truncating arithmetic shift
  assign framed = {{6{dot[19]}}, dot, 6'b000000};
  assign term   = framed >>> distance;

  // The first beat adds to zero, so the select stays off the shift path
  assign addend = first ? 32'h00000000 : accumulator;

  mxu_prefix_adder #(.WIDTH(32)) u_adder (
    .in0 (addend),
    .in1 (term),
    .sum (accumulator_next)
  );

endmodule
