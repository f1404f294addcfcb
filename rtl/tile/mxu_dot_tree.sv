// ============================================================================
// mxu_dot_tree.sv     Eight carry-save rows to the dot product
// ============================================================================

module mxu_dot_tree (
  input  logic [159:0] rows,
  output logic [19:0]  dot
);

  logic [19:0] level3_row [4];
  logic [19:0] level4_sum;
  logic [19:0] level4_carry;

  // Third 4:2 level, 8 rows to 4
  for (genvar g = 0; g < 2; g++) begin : g_level3
    mxu_compressor_4to2 #(.WIDTH(20)) u_compress (
      .in0   (rows[80*g      +: 20]),
      .in1   (rows[80*g + 20 +: 20]),
      .in2   (rows[80*g + 40 +: 20]),
      .in3   (rows[80*g + 60 +: 20]),
      .sum   (level3_row[2*g]),
      .carry (level3_row[2*g+1])
    );
  end

  // Fourth 4:2 level, 4 rows to 2
  mxu_compressor_4to2 #(.WIDTH(20)) u_level4 (
    .in0   (level3_row[0]),
    .in1   (level3_row[1]),
    .in2   (level3_row[2]),
    .in3   (level3_row[3]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Carry-propagate add, modulo 2^20 since |P| <= 2^18
  mxu_prefix_adder #(.WIDTH(20)) u_adder (
    .in0 (level4_sum),
    .in1 (level4_carry),
    .sum (dot)
  );

endmodule
