// ============================================================================
// serow_mxu.sv    Block-floating-point matrix engine top
// ============================================================================

module serow_mxu #(
  parameter int COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   act_valid,
  input  logic [1087:0]          act_data,
  input  logic                   act_hdr_valid,
  input  logic [7:0]             act_hdr_exp,
  input  logic                   act_hdr_sweep,
  input  logic                   wgt_valid,
  input  logic [136*COLUMNS-1:0] wgt_data,
  input  logic                   wgt_hdr_valid,
  input  logic [7:0]             wgt_hdr_exp,

  output logic                   out_valid,
  output logic [135:0]           out_data,
  input  logic                   out_credit,
  output logic                   out_active,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

  localparam int TILES      = 4 * COLUMNS;
  localparam int GROUP_BITS = $clog2(256 / COLUMNS);

  // ---- Resets --------------------------------------------------------------

  // Group order puts the sixteen LFSR lanes on the first branch of the tree
  localparam int GROUP_LFSR      = 0;
  localparam int GROUP_SEQUENCER = 16;
  localparam int GROUP_CONTROL   = 17;
  localparam int GROUP_DRAIN     = 18;
  localparam int GROUP_REQUANT   = 19;
  localparam int GROUP_OUTPUT    = 20;
  localparam int GROUP_CONFIG    = 21;
  localparam int GROUP_STATUS    = 22;
  localparam int GROUPS          = 23;

  logic              compute_reset;
  logic              ring_reset;
  logic [TILES-1:0]  tile_reset;
  logic [GROUPS-1:0] group_reset;

  mxu_reset_sync u_compute_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (compute_reset)
  );

  mxu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset)
  );

  mxu_reset_tree #(
    .TILES  (TILES),
    .GROUPS (GROUPS)
  ) u_reset_tree (
    .clk         (clk),
    .root_reset  (compute_reset),
    .tile_reset  (tile_reset),
    .group_reset (group_reset)
  );

  // ---- Input registers -----------------------------------------------------

  logic                   act_valid_q;
  logic [1087:0]          act_data_q;
  logic                   act_hdr_valid_q;
  logic [7:0]             act_hdr_exp_q;
  logic                   act_hdr_sweep_q;
  logic                   wgt_valid_q;
  logic [136*COLUMNS-1:0] wgt_data_q;
  logic                   wgt_hdr_valid_q;
  logic [7:0]             wgt_hdr_exp_q;

  mxu_input_stage #(
    .COLUMNS (COLUMNS)
  ) u_input_stage (
    .clk             (clk),
    .scan_en         (scan_en),
    .out_active      (out_active),
    .act_valid       (act_valid),
    .act_data        (act_data),
    .act_hdr_valid   (act_hdr_valid),
    .act_hdr_exp     (act_hdr_exp),
    .act_hdr_sweep   (act_hdr_sweep),
    .wgt_valid       (wgt_valid),
    .wgt_data        (wgt_data),
    .wgt_hdr_valid   (wgt_hdr_valid),
    .wgt_hdr_exp     (wgt_hdr_exp),
    .act_valid_q     (act_valid_q),
    .act_data_q      (act_data_q),
    .act_hdr_valid_q (act_hdr_valid_q),
    .act_hdr_exp_q   (act_hdr_exp_q),
    .act_hdr_sweep_q (act_hdr_sweep_q),
    .wgt_valid_q     (wgt_valid_q),
    .wgt_data_q      (wgt_data_q),
    .wgt_hdr_valid_q (wgt_hdr_valid_q),
    .wgt_hdr_exp_q   (wgt_hdr_exp_q)
  );

  // ---- Pass sequencer ------------------------------------------------------

  logic [8*8-1:0]        act_block_exp;
  logic [8*COLUMNS-1:0]  wgt_block_exp;
  logic [5:0]            live_blocks_m1;
  logic [GROUP_BITS-1:0] live_groups_m1;
  logic                  live_round_mode;

  logic                  ctl_beat;
  logic                  ctl_first;
  logic                  ctl_last;
  logic [7:0]            ctl_exp_a;
  logic [7:0]            ctl_exp_w;

  logic                  result_load;
  logic                  result_half;
  logic [GROUP_BITS-1:0] result_group;
  logic [8:0]            result_scale;
  logic                  result_round_mode;

  logic [10:0]           status_event;

  for (genvar b = 0; b < 8; b++) begin : g_act_exp
    assign act_block_exp[8*b +: 8] = act_data_q[136*b + 128 +: 8];
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_wgt_exp
    assign wgt_block_exp[8*c +: 8] = wgt_data_q[136*c + 128 +: 8];
  end

  mxu_sequencer #(
    .COLUMNS    (COLUMNS),
    .GROUP_BITS (GROUP_BITS)
  ) u_sequencer (
    .clk               (clk),
    .scan_en           (scan_en),
    .state_reset       (group_reset[GROUP_SEQUENCER]),
    .control_reset     (group_reset[GROUP_CONTROL]),
    .act_valid_q       (act_valid_q),
    .wgt_valid_q       (wgt_valid_q),
    .act_hdr_valid_q   (act_hdr_valid_q),
    .act_hdr_exp_q     (act_hdr_exp_q),
    .act_hdr_sweep_q   (act_hdr_sweep_q),
    .wgt_hdr_valid_q   (wgt_hdr_valid_q),
    .wgt_hdr_exp_q     (wgt_hdr_exp_q),
    .act_block_exp     (act_block_exp),
    .wgt_block_exp     (wgt_block_exp),
    .live_blocks_m1    (live_blocks_m1),
    .live_groups_m1    (live_groups_m1),
    .live_round_mode   (live_round_mode),
    .ctl_beat          (ctl_beat),
    .ctl_first         (ctl_first),
    .ctl_last          (ctl_last),
    .ctl_exp_a         (ctl_exp_a),
    .ctl_exp_w         (ctl_exp_w),
    .result_load       (result_load),
    .result_half       (result_half),
    .result_group      (result_group),
    .result_scale      (result_scale),
    .result_round_mode (result_round_mode),
    .event_lone_valid  (status_event[0]),
    .event_hdr_missing (status_event[1]),
    .event_hdr_overrun (status_event[2]),
    .event_pass_short  (status_event[3]),
    .event_no_pass     (status_event[4]),
    .event_exp_above   (status_event[5]),
    .event_sweep_short (status_event[10])
  );

  // ---- Tile grid -----------------------------------------------------------

  // Tile (r, c) takes activation rows 2r and 2r + 1 and weight column c.
  // Each column of tiles is one pair of scan chains, entered at row 0.
  logic [64*TILES-1:0] tile_result;
  logic [1:0]          tile_scan [0:3][0:COLUMNS-1];

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic [1:0] chain_in;

      if (r == 0) begin : g_chain_head
        assign chain_in = scan_in[2*c +: 2];
      end else begin : g_chain_link
        assign chain_in = tile_scan[r-1][c];
      end

      mxu_tile u_tile (
        .clk       (clk),
        .act_data  (act_data_q[272*r +: 272]),
        .act_valid (act_valid_q),
        .wgt_data  (wgt_data_q[136*c +: 136]),
        .wgt_valid (wgt_valid_q),
        .ctl_reset (tile_reset[COLUMNS*r + c]),
        .ctl_beat  (ctl_beat),
        .ctl_first (ctl_first),
        .ctl_last  (ctl_last),
        .ctl_exp_a (ctl_exp_a),
        .ctl_exp_w (ctl_exp_w),
        .scan_en   (scan_en),
        .scan_in   (chain_in),
        .res_data  (tile_result[64*(COLUMNS*r + c) +: 64]),
        .scan_out  (tile_scan[r][c])
      );
    end
  end

  // ---- Drain ---------------------------------------------------------------

  logic         column_valid;
  logic [255:0] column_upper;
  logic [255:0] column_lower;
  logic [8:0]   column_scale_upper;
  logic [8:0]   column_scale_lower;
  logic         column_round_mode;

  mxu_drain #(
    .COLUMNS    (COLUMNS),
    .GROUP_BITS (GROUP_BITS)
  ) u_drain (
    .clk                (clk),
    .scan_en            (scan_en),
    .drain_reset        (group_reset[GROUP_DRAIN]),
    .result_load        (result_load),
    .result_half        (result_half),
    .result_group       (result_group),
    .result_scale       (result_scale),
    .result_round_mode  (result_round_mode),
    .tile_result        (tile_result),
    .column_valid       (column_valid),
    .column_upper       (column_upper),
    .column_lower       (column_lower),
    .column_scale_upper (column_scale_upper),
    .column_scale_lower (column_scale_lower),
    .column_round_mode  (column_round_mode)
  );

  // ---- Requantizer ---------------------------------------------------------

  logic         copy;
  logic [255:0] seed_value;
  logic         block_valid;
  logic [135:0] block_data;

  mxu_requantizer u_requantizer (
    .clk             (clk),
    .scan_en         (scan_en),
    .valid_reset     (group_reset[GROUP_REQUANT]),
    .lfsr_reset      (group_reset[GROUP_LFSR +: 16]),
    .in_valid        (column_valid),
    .in_upper        (column_upper),
    .in_lower        (column_lower),
    .in_scale_upper  (column_scale_upper),
    .in_scale_lower  (column_scale_lower),
    .in_round_mode   (column_round_mode),
    .seed_load       (copy),
    .seed_value      (seed_value),
    .out_valid       (block_valid),
    .out_block       (block_data),
    .event_out_range (status_event[9])
  );

  // ---- Output queue --------------------------------------------------------

  mxu_output_queue u_output_queue (
    .clk                   (clk),
    .scan_en               (scan_en),
    .output_reset          (group_reset[GROUP_OUTPUT]),
    .push_valid            (block_valid),
    .push_block            (block_data),
    .out_credit            (out_credit),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .out_active            (out_active),
    .event_out_drop        (status_event[7]),
    .event_credit_overflow (status_event[8])
  );

  // ---- Configuration -------------------------------------------------------

  logic         request;
  logic         acknowledge;
  logic [283:0] shadow;
  logic [10:0]  status_clear;
  logic [10:0]  status;

  mxu_config_ring u_config_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .status_compute (status),
    .acknowledge    (acknowledge),
    .shadow         (shadow),
    .request        (request)
  );

  mxu_config_live #(
    .COLUMNS    (COLUMNS),
    .GROUP_BITS (GROUP_BITS)
  ) u_config_live (
    .clk             (clk),
    .config_reset    (group_reset[GROUP_CONFIG]),
    .request         (request),
    .shadow          (shadow),
    .acknowledge     (acknowledge),
    .live_blocks_m1  (live_blocks_m1),
    .live_groups_m1  (live_groups_m1),
    .live_round_mode (live_round_mode),
    .copy            (copy),
    .seed_value      (seed_value),
    .status_clear    (status_clear),
    .event_cfg_range (status_event[6])
  );

  mxu_status u_status (
    .clk          (clk),
    .status_reset (group_reset[GROUP_STATUS]),
    .event_set    (status_event),
    .clear        (status_clear),
    .status       (status)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
