// ============================================================================
// mxu_status.sv    Sticky status bits of the compute domain
// ============================================================================

module mxu_status (
  input  logic       clk,
  input  logic       status_reset,
  input  logic [10:0] event_set,
  input  logic [10:0] clear,
  output logic [10:0] status
);

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (status_reset) begin
      status <= '0;
    end else begin
      status <= (status & ~clear) | event_set;
    end
  end

endmodule
