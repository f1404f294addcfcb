// ============================================================================
// mxu_dot_multiply.sv     Products of one output, down to sixteen rows
// ============================================================================

module mxu_dot_multiply (
  input  logic [127:0] activations,
  input  logic [63:0]  one,
  input  logic [63:0]  two,
  input  logic [63:0]  negate,
  output logic [319:0] rows
);

  // Sign correction of all 16 products, -16 * 85 * 2^8 modulo 2^20
  localparam logic [19:0] SIGN_CONSTANT = 20'hAB000;

  logic [19:0] product_row [32];

  // Products
  for (genvar i = 0; i < 16; i++) begin : g_product
    mxu_booth_product #(
      .SIGN_CONSTANT ((i == 0) ? SIGN_CONSTANT : 20'h00000)
    ) u_product (
      .activation (activations[8*i +: 8]),
      .one        (one[4*i +: 4]),
      .two        (two[4*i +: 4]),
      .negate     (negate[4*i +: 4]),
      .sum        (product_row[2*i]),
      .carry      (product_row[2*i+1])
    );
  end

  // 4:2 level, 32 rows to 16
  for (genvar g = 0; g < 8; g++) begin : g_level1
    mxu_compressor_4to2 #(.WIDTH(20)) u_compress (
      .in0   (product_row[4*g]),
      .in1   (product_row[4*g+1]),
      .in2   (product_row[4*g+2]),
      .in3   (product_row[4*g+3]),
      .sum   (rows[40*g +: 20]),
      .carry (rows[40*g+20 +: 20])
    );
  end

endmodule
