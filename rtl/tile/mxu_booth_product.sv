// ============================================================================
// mxu_booth_product.sv     Booth partial products of one INT8 product
// ============================================================================

module mxu_booth_product #(
  parameter logic [19:0] SIGN_CONSTANT = 20'h00000
) (
  input  logic [7:0]  activation,
  input  logic [3:0]  one,
  input  logic [3:0]  two,
  input  logic [3:0]  negate,
  output logic [19:0] sum,
  output logic [19:0] carry
);

  logic [8:0]  single;
  logic [8:0]  double;
  logic [19:0] row [5];

  assign single = {activation[7], activation};
  assign double = {activation, 1'b0};

  // Partial product rows
  // Each row is its one's complement under negate with the sign bit inverted.
  // The -2^(2j+8) that the inversion leaves is summed over the whole block
  // into SIGN_CONSTANT, and each negate bit goes in the free bit below the
  // next row.
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic [8:0] selected;

    assign selected = ((single & {9{one[j]}}) | (double & {9{two[j]}})) ^ {9{negate[j]}};

    if (j == 0) begin : g_first
      assign row[j] = {11'b00000000000, ~selected[8], selected[7:0]};
    end else begin : g_other
      assign row[j] = 20'({~selected[8], selected[7:0], 1'b0, negate[j-1]}) << (2*j-2);
    end
  end

  // Bit 6 of the sign constant is zero, so the last negate bit takes it
  assign row[4] = {SIGN_CONSTANT[19:7], negate[3], SIGN_CONSTANT[5:0]};

  // Product compression, five rows to two
  logic [19:0] upper_sum;
  logic [19:0] upper_carry;

  mxu_compressor_3to2 #(.WIDTH(20)) u_upper (
    .in0   (row[2]),
    .in1   (row[3]),
    .in2   (row[4]),
    .sum   (upper_sum),
    .carry (upper_carry)
  );

  mxu_compressor_4to2 #(.WIDTH(20)) u_product (
    .in0   (row[0]),
    .in1   (row[1]),
    .in2   (upper_sum),
    .in3   (upper_carry),
    .sum   (sum),
    .carry (carry)
  );

endmodule
