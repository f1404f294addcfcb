// ============================================================================
// mxu_input_stage.sv    Operand and header input registers
// ============================================================================

module mxu_input_stage #(
  parameter int COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   out_active,

  input  logic                   act_valid,
  input  logic [1087:0]          act_data,
  input  logic                   act_hdr_valid,
  input  logic [7:0]             act_hdr_exp,
  input  logic                   act_hdr_sweep,
  input  logic                   wgt_valid,
  input  logic [136*COLUMNS-1:0] wgt_data,
  input  logic                   wgt_hdr_valid,
  input  logic [7:0]             wgt_hdr_exp,

  output logic                   act_valid_q,
  output logic [1087:0]          act_data_q,
  output logic                   act_hdr_valid_q,
  output logic [7:0]             act_hdr_exp_q,
  output logic                   act_hdr_sweep_q,
  output logic                   wgt_valid_q,
  output logic [136*COLUMNS-1:0] wgt_data_q,
  output logic                   wgt_hdr_valid_q,
  output logic [7:0]             wgt_hdr_exp_q
);

  // Valids
  // out_active is low through reset and one cycle after it, so these
  // registers need no reset of their own and every input is ignored until
  // the cycle in which out_active is first seen high.
  always_ff @(posedge clk) begin
    act_valid_q     <= act_valid && out_active;
    wgt_valid_q     <= wgt_valid && out_active;
    act_hdr_valid_q <= act_hdr_valid && out_active;
    wgt_hdr_valid_q <= wgt_hdr_valid && out_active;
  end

  // Activation blocks, one clock gate per block
  for (genvar b = 0; b < 8; b++) begin : g_act
    logic         block_clk;
    logic [135:0] block_q;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (act_valid),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_q <= act_data[136*b +: 136];
    end

    assign act_data_q[136*b +: 136] = block_q;
  end

  // Weight blocks, one clock gate per block
  for (genvar c = 0; c < COLUMNS; c++) begin : g_wgt
    logic         block_clk;
    logic [135:0] block_q;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wgt_valid),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_q <= wgt_data[136*c +: 136];
    end

    assign wgt_data_q[136*c +: 136] = block_q;
  end

  // Header exponents and the start-of-sweep bit
  logic act_hdr_clk;
  logic wgt_hdr_clk;

  mxu_clock_gate u_act_hdr_gate (
    .clk         (clk),
    .enable      (act_hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (act_hdr_clk)
  );

  mxu_clock_gate u_wgt_hdr_gate (
    .clk         (clk),
    .enable      (wgt_hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (wgt_hdr_clk)
  );

  always_ff @(posedge act_hdr_clk) begin
    act_hdr_exp_q   <= act_hdr_exp;
    act_hdr_sweep_q <= act_hdr_sweep;
  end

  always_ff @(posedge wgt_hdr_clk) begin
    wgt_hdr_exp_q <= wgt_hdr_exp;
  end

endmodule
