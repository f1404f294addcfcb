// ============================================================================
// mxu_drain.sv    Result drain, SRAMs and scale store
// ============================================================================

module mxu_drain #(
  parameter int COLUMNS    = 4,
  parameter int GROUP_BITS = 6
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      drain_reset,

  // Pass attributes; they hold until the next result load
  input  logic                      result_load,
  input  logic                      result_half,
  input  logic [GROUP_BITS-1:0]     result_group,
  input  logic [8:0]                result_scale,
  input  logic                      result_round_mode,

  // Tile results, tile (r, c) at 64*(COLUMNS*r + c)
  input  logic [64*4*COLUMNS-1:0]   tile_result,

  // Column to the requantizer, rows 0..7 and 8..15
  output logic                      column_valid,
  output logic [255:0]              column_upper,
  output logic [255:0]              column_lower,
  output logic [8:0]                column_scale_upper,
  output logic [8:0]                column_scale_lower,
  output logic                      column_round_mode
);

  localparam int ENTRIES     = 256 / COLUMNS;
  localparam int COLUMN_BITS = (COLUMNS > 1) ? $clog2(COLUMNS) : 1;

  // ---- Column select -------------------------------------------------------

  logic                   drain_active;
  logic [COLUMN_BITS-1:0] drain_column;
  logic [COLUMN_BITS-1:0] select_column;
  logic                   select_valid;

  // Result loads are at least pass_blocks (4 or more) cycles apart, so a
  // drain always ends before the next one starts.
  assign select_column = result_load ? '0 : drain_column;
  assign select_valid  = result_load || drain_active;

  always_ff @(posedge clk) begin
    if (drain_reset) begin
      drain_active <= 1'b0;
    end else begin
      drain_active <= select_valid && (select_column != COLUMN_BITS'(COLUMNS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      drain_column <= select_column + 1'b1;
    end
  end

  // ---- Drain registers -----------------------------------------------------

  logic                   d1_valid;
  logic                   d1_first;
  logic                   d1_half;
  logic [GROUP_BITS-1:0]  d1_group;
  logic [8:0]             d1_scale;
  logic                   d1_round_mode;
  logic [7:0]             d1_address;
  logic [63:0]            d1_result [0:3];
  logic                   d1_clk;

  always_ff @(posedge clk) begin
    if (drain_reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= select_valid;
    end
  end

  mxu_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_first      <= select_column == '0;
    d1_half       <= result_half;
    d1_group      <= result_group;
    d1_scale      <= result_scale;
    d1_round_mode <= result_round_mode;
    d1_address    <= 8'(COLUMNS * result_group + select_column);
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [63:0] row_result;

    always_comb begin
      row_result = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (select_column == COLUMN_BITS'(c)) begin
          row_result = tile_result[64*(COLUMNS*r + c) +: 64];
        end
      end
    end

    always_ff @(posedge d1_clk) begin
      d1_result[r] <= row_result;
    end
  end

  // ---- SRAMs ---------------------------------------------------------------

  // First half writes rows 0..7, second half reads them back
  logic [63:0] sram_read [0:3];

  for (genvar r = 0; r < 4; r++) begin : g_sram
    mxu_sram u_sram (
      .clk          (clk),
      .chip_enable  (d1_valid),
      .write_enable (d1_valid && !d1_half),
      .address      (d1_address),
      .write_data   (d1_result[r]),
      .read_data    (sram_read[r])
    );
  end

  // ---- Scale store ---------------------------------------------------------

  logic [8:0] scale_entry [0:ENTRIES-1];
  logic       scale_write;

  assign scale_write = d1_valid && !d1_half && d1_first;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_scale
    logic       entry_clk;
    logic [8:0] entry_q;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (scale_write && (d1_group == GROUP_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= d1_scale;
    end

    assign scale_entry[e] = entry_q;
  end

  // ---- Second-half delay ---------------------------------------------------

  // The tile rows wait one cycle here to meet the SRAM read data.
  logic              d2_valid;
  logic [63:0]       d2_result [0:3];
  logic [8:0]        d2_scale_upper;
  logic [8:0]        d2_scale_lower;
  logic              d2_round_mode;
  logic              d2_clk;
  logic              d2_scale_clk;
  logic              second_half;

  assign second_half = d1_valid && d1_half;

  always_ff @(posedge clk) begin
    if (drain_reset) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= second_half;
    end
  end

  mxu_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (second_half),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    for (int r = 0; r < 4; r++) begin
      d2_result[r] <= d1_result[r];
    end
  end

  // Scales are read with column 0 and held for the rest of the pass
  mxu_clock_gate u_d2_scale_gate (
    .clk         (clk),
    .enable      (second_half && d1_first),
    .test_enable (scan_en),
    .gated_clk   (d2_scale_clk)
  );

  always_ff @(posedge d2_scale_clk) begin
    d2_scale_upper <= scale_entry[d1_group];
    d2_scale_lower <= d1_scale;
    d2_round_mode  <= d1_round_mode;
  end

  assign column_valid       = d2_valid;
  assign column_upper       = {sram_read[3], sram_read[2], sram_read[1], sram_read[0]};
  assign column_lower       = {d2_result[3], d2_result[2], d2_result[1], d2_result[0]};
  assign column_scale_upper = d2_scale_upper;
  assign column_scale_lower = d2_scale_lower;
  assign column_round_mode  = d2_round_mode;

endmodule
