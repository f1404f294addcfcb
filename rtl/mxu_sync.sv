// ============================================================================
// mxu_sync.sv    Two-flop synchronizer
// ============================================================================

module mxu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
