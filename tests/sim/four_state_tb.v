// ============================================================================
// four_state_tb.v     Control outputs known after power-up reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam COMPUTE_RESET_CYCLES = 64;
  localparam RING_RESET_CYCLES    = 8;
  localparam ACTIVE_LIMIT         = 16;
  localparam IDLE_CYCLES          = 400;
  localparam RING_SHIFTS          = 300;

  reg           clk;
  reg           ring_clk;
  reg           rst_n;
  reg           ring_rst_n;

  reg           act_valid;
  reg  [1087:0] act_data;
  reg           act_hdr_valid;
  reg  [7:0]    act_hdr_exp;
  reg           act_hdr_sweep;
  reg           wgt_valid;
  reg  [543:0]  wgt_data;
  reg           wgt_hdr_valid;
  reg  [7:0]    wgt_hdr_exp;
  reg           out_credit;
  reg           ring_in;
  reg           ring_shift;
  reg           ring_capture;
  reg           ring_update;
  reg           scan_en;
  reg           test_mode;
  reg  [19:0]   scan_in;

  wire          out_valid;
  wire [135:0]  out_data;
  wire          out_active;
  wire          ring_out;
  wire [19:0]   scan_out;

  serow_mxu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_hdr_valid (act_hdr_valid),
    .act_hdr_exp   (act_hdr_exp),
    .act_hdr_sweep (act_hdr_sweep),
    .wgt_valid     (wgt_valid),
    .wgt_data      (wgt_data),
    .wgt_hdr_valid (wgt_hdr_valid),
    .wgt_hdr_exp   (wgt_hdr_exp),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .out_active    (out_active),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The ring clock is offset from the compute grid, so no two edges meet
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #5 ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer failures;
  reg     compute_released;
  reg     ring_released;
  reg     ring_done;

  task report;
    input [8*16-1:0] name;
    begin
      if (failures < 20)
        $display("FAIL %0s unknown at %0.2f ns", name, $realtime);
      failures = failures + 1;
    end
  endtask

  // Outputs are read halfway between rising edges
  always @(negedge clk) begin
    if (compute_released) begin
      if (^out_valid === 1'bx)
        report("out_valid");
      if (^out_active === 1'bx)
        report("out_active");
      if (^scan_out === 1'bx)
        report("scan_out");
      if (out_valid === 1'b1) begin
        $display("FAIL out_valid high at %0.2f ns with no pass run", $realtime);
        failures = failures + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ^ring_out === 1'bx)
      report("ring_out");
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer cycle;
  integer active_edges;

  initial begin
    failures         = 0;
    compute_released = 1'b0;
    ring_released    = 1'b0;
    ring_done        = 1'b0;

    // Power-up: resets asserted, every input idle, every flop unknown
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    act_valid     = 1'b0;
    act_data      = 1088'd0;
    act_hdr_valid = 1'b0;
    act_hdr_exp   = 8'd0;
    act_hdr_sweep = 1'b0;
    wgt_valid     = 1'b0;
    wgt_data      = 544'd0;
    wgt_hdr_valid = 1'b0;
    wgt_hdr_exp   = 8'd0;
    out_credit    = 1'b0;
    ring_in       = 1'b0;
    ring_shift    = 1'b0;
    ring_capture  = 1'b0;
    ring_update   = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 20'd0;
  end

  // Ring reset: 8 ring_clk cycles, which also covers 64 clk cycles
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    ring_released = 1'b1;

    // From the 4th edge on, shift ones through the whole chain, so that
    // every chain bit reaches ring_out
    repeat (4) @(posedge ring_clk);
    #1 ring_in = 1'b1;
    ring_shift = 1'b1;
    repeat (RING_SHIFTS) @(posedge ring_clk);
    #1 ring_shift = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_done = 1'b1;
  end

  // Compute reset: 64 clk cycles
  initial begin
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    compute_released = 1'b1;

    active_edges = 0;
    while (out_active !== 1'b1 && active_edges <= ACTIVE_LIMIT) begin
      @(posedge clk);
      active_edges = active_edges + 1;
    end
    if (out_active !== 1'b1) begin
      $display("FAIL out_active still %b %0d clk edges after rst_n rose", out_active, ACTIVE_LIMIT);
      failures = failures + 1;
    end else begin
      $display("out_active rose %0d clk edges after rst_n rose", active_edges);
    end

    // Idle with credits offered: no pass has run, so nothing may be sent
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #0.25 out_credit = (cycle % 3 == 0);
    end
    out_credit = 1'b0;

    wait (ring_done);

    if (failures != 0)
      $display("FOUR STATE FAIL: %0d failures", failures);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
