// ============================================================================
// scan_shift_tb.v     Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  localparam CHAINS = `SCAN_CHAINS;
  localparam CYCLES = `SCAN_CYCLES;
  localparam HALF_PERIOD = 5.0;

  reg                clk;
  reg                scan_en;
  reg                test_mode;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------

  // Functional inputs stay open: with scan_en high every flop loads SI, so
  // their value reaches no flop.
`ifdef SCAN_TOP
  serow_mxu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (clk),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mxu_tile dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ------------------------------------------------------------------------
  // Expected chains
  // ------------------------------------------------------------------------

  integer chain_length [0:CHAINS-1];
  reg     chain_invert [0:CHAINS-1];
  reg     [CHAINS-1:0] sent [0:CYCLES-1];
  integer compared [0:CHAINS-1];
  integer errors   [0:CHAINS-1];

  initial begin
    `SCAN_EXPECTED
  end

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  integer cycle;
  integer chain;
  integer seed;
  integer failed;
  reg     expected;
  reg     [31:0] pattern;

  initial begin
    clk = 1'b1;
    forever #(HALF_PERIOD) clk = !clk;
  end

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = {CHAINS{1'b0}};
    seed      = 20231;
    failed    = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // Inputs change and outputs are read at the falling edge, halfway
    // between the shift edges.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_length[chain] > 0 && cycle >= chain_length[chain]) begin
          expected = sent[cycle - chain_length[chain]][chain] ^ chain_invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("FAIL chain %0d: scan_out %b, expected %b at cycle %0d (%0d ns)",
                       chain, scan_out[chain], expected, cycle, $time);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      pattern = $random(seed);
      sent[cycle] = pattern[CHAINS-1:0];
      scan_in = pattern[CHAINS-1:0];
    end

    // Report
    $display("%5s  %6s  %6s  %8s  %6s", "chain", "length", "invert", "compared", "errors");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%5d  %6d  %6d  %8d  %6d", chain, chain_length[chain], chain_invert[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0)
        failed = failed + 1;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
