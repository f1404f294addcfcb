// ============================================================================
// mxu_reset_sync.sv    Reset synchronizer, asynchronous assertion
// ============================================================================

module mxu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // These are the only flops of the engine with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Test mode bypass, so that scan controls the reset from the port
  assign reset_out = test_mode ? !reset_n_in : !stage_second;

endmodule
