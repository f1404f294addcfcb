// ============================================================================
// mxu_config_ring.sv    Configuration ring, shadow and request
// ============================================================================

module mxu_config_ring (
  input  logic          ring_clk,
  input  logic          ring_reset,
  input  logic          scan_en,

  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,
  output logic          ring_out,

  // From the compute domain, asynchronous
  input  logic [10:0]   status_compute,
  input  logic          acknowledge,

  output logic [283:0]  shadow,
  output logic          request
);

  localparam int RING_BITS = 285;
  localparam int SEGMENTS  = 14;
  localparam int SEGMENT   = 21;

  // ---- Reset leaves --------------------------------------------------------

  // One level below the synchronizer. A segment of 21 chain bits and its
  // clock gate stays within 24 loads, and the last, shorter segment also
  // resets request and update_lost.
  logic [SEGMENTS-1:0] segment_reset;

  always_ff @(posedge ring_clk) begin
    segment_reset <= {SEGMENTS{ring_reset}};
  end

  // ---- Synchronizers -------------------------------------------------------

  logic [10:0] status_ring;
  logic       acknowledge_ring;

  for (genvar i = 0; i < 11; i++) begin : g_status_sync
    mxu_sync u_sync (
      .clk      (ring_clk),
      .data_in  (status_compute[i]),
      .data_out (status_ring[i])
    );
  end

  mxu_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // ---- Request and update_lost ---------------------------------------------

  logic [RING_BITS-1:0] chain;
  logic                 update_lost;
  logic                 busy;
  logic                 update_accept;

  assign busy          = request || acknowledge_ring;
  // Only registered terms decide an update, because request and the shadow
  // gate's enable latch sample it at different instants. The ring reset
  // enters through the segment reset, one edge after the synchronizer
  // asserts, so an update at the first edge after ring_rst_n falls is taken
  // whole (shadow, request and its copy) or, when the fall lies in the
  // setup window of the edge before, ignored whole.
  assign update_accept = ring_update && !busy && !segment_reset[SEGMENTS-1];

  always_ff @(posedge ring_clk) begin
    if (segment_reset[SEGMENTS-1]) begin
      request     <= 1'b0;
      update_lost <= 1'b0;
    end else begin
      if (update_accept) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end

      // Set wins over the write-one-to-clear of the same update
      if (ring_update && busy) begin
        update_lost <= 1'b1;
      end else if (update_accept && chain[RING_BITS-1]) begin
        update_lost <= 1'b0;
      end
    end
  end

  // ---- Chain ---------------------------------------------------------------

  // Capture wins over shift
  logic [RING_BITS-1:0] chain_next;

  always_comb begin
    if (ring_capture) begin
      chain_next = {update_lost, status_ring, shadow[272:0]};
    end else begin
      chain_next = {ring_in, chain[RING_BITS-1:1]};
    end
  end

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int LOW  = s * SEGMENT;
    localparam int HIGH = (LOW + SEGMENT > RING_BITS) ? RING_BITS - 1 : LOW + SEGMENT - 1;

    logic              segment_clk;
    logic [HIGH:LOW]   segment_q;

    mxu_clock_gate u_segment_gate (
      .clk         (ring_clk),
      .enable      (ring_shift || ring_capture || segment_reset[s]),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (segment_reset[s]) begin
        segment_q <= '0;
      end else begin
        segment_q <= chain_next[HIGH:LOW];
      end
    end

    assign chain[HIGH:LOW] = segment_q;
  end

  assign ring_out = chain[0];

  // ---- Shadow --------------------------------------------------------------

  // Held while the request is out, so the compute side reads it directly.
  // An update during the ring reset leaves it alone.
  logic shadow_clk;

  mxu_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (update_accept),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= chain[283:0];
  end

endmodule
