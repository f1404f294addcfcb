// ============================================================================
// mxu_config_live.sv    Configuration handshake and live copy
// ============================================================================

module mxu_config_live #(
  parameter int COLUMNS    = 4,
  parameter int GROUP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  config_reset,

  // From the ring domain; shadow holds while request is high
  input  logic                  request,
  input  logic [283:0]          shadow,
  output logic                  acknowledge,

  output logic [5:0]            live_blocks_m1,
  output logic [GROUP_BITS-1:0] live_groups_m1,
  output logic                  live_round_mode,

  output logic                  copy,
  output logic [255:0]          seed_value,
  output logic [10:0]           status_clear,
  output logic                  event_cfg_range
);

  localparam int MAX_GROUPS = 256 / COLUMNS;

  // ---- Handshake -----------------------------------------------------------

  logic request_sync;
  logic armed;

  mxu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The acknowledge follows the request through a compute reset, so a
  // request raised before or during the reset is acknowledged and the ring
  // side is free again within its busy bound. armed is cleared by the reset
  // and rises only once the request has been seen low, so such a request is
  // acknowledged without a copy.
  assign copy = request_sync && !acknowledge && armed;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // ---- Field clamps --------------------------------------------------------

  logic [6:0] shadow_blocks;
  logic [8:0] shadow_groups;
  logic [6:0] blocks;
  logic [8:0] groups;
  logic       blocks_clamped;
  logic       groups_clamped;

  assign shadow_blocks = shadow[6:0];
  assign shadow_groups = shadow[15:7];

  always_comb begin
    blocks_clamped = 1'b1;
    if (shadow_blocks < 7'd4) begin
      blocks = 7'd4;
    end else if (shadow_blocks > 7'd64) begin
      blocks = 7'd64;
    end else begin
      blocks         = shadow_blocks;
      blocks_clamped = 1'b0;
    end

    groups_clamped = 1'b1;
    if (shadow_groups < 9'd1) begin
      groups = 9'd1;
    end else if (shadow_groups > 9'(MAX_GROUPS)) begin
      groups = 9'(MAX_GROUPS);
    end else begin
      groups         = shadow_groups;
      groups_clamped = 1'b0;
    end
  end

  // ---- Live configuration --------------------------------------------------

  always_ff @(posedge clk) begin
    if (config_reset) begin
      live_blocks_m1  <= 6'd3;
      live_groups_m1  <= '0;
      live_round_mode <= 1'b0;
    end else if (copy) begin
      live_blocks_m1  <= 6'(blocks - 7'd1);
      live_groups_m1  <= GROUP_BITS'(groups - 9'd1);
      live_round_mode <= shadow[16];
    end
  end

  // A zero seed would lock its LFSR at zero
  for (genvar k = 0; k < 16; k++) begin : g_seed
    logic [15:0] seed;
    assign seed = shadow[16*k + 17 +: 16];
    assign seed_value[16*k +: 16] = (seed == 16'd0) ? 16'h0001 : seed;
  end

  assign status_clear    = copy ? shadow[283:273] : 11'd0;
  assign event_cfg_range = copy && (blocks_clamped || groups_clamped);

endmodule
