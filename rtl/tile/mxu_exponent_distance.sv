// ============================================================================
// mxu_exponent_distance.sv     Block shift distances of both outputs
// ============================================================================

module mxu_exponent_distance (
  input  logic [7:0] header_act,
  input  logic [7:0] header_wgt,
  input  logic [7:0] block_act0,
  input  logic [7:0] block_act1,
  input  logic [7:0] block_wgt,
  output logic [4:0] distance0,
  output logic [4:0] distance1
);

  logic [8:0] difference_act0;
  logic [8:0] difference_act1;
  logic [8:0] difference_wgt;
  logic [7:0] below_act0;
  logic [7:0] below_act1;
  logic [7:0] below_wgt;
  logic [8:0] total0;
  logic [8:0] total1;

  // Distance to the header, zero for a block above it
  assign difference_act0 = {1'b0, header_act} - {1'b0, block_act0};
  assign difference_act1 = {1'b0, header_act} - {1'b0, block_act1};
  assign difference_wgt  = {1'b0, header_wgt} - {1'b0, block_wgt};

  assign below_act0 = difference_act0[8] ? 8'd0 : difference_act0[7:0];
  assign below_act1 = difference_act1[8] ? 8'd0 : difference_act1[7:0];
  assign below_wgt  = difference_wgt[8]  ? 8'd0 : difference_wgt[7:0];

  // Sum, saturated at 31
  assign total0 = {1'b0, below_act0} + {1'b0, below_wgt};
  assign total1 = {1'b0, below_act1} + {1'b0, below_wgt};

  assign distance0 = (total0[8:5] != 4'd0) ? 5'd31 : total0[4:0];
  assign distance1 = (total1[8:5] != 4'd0) ? 5'd31 : total1[4:0];

endmodule
