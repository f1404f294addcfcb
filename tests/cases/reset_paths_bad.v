// ============================================================================
// reset_paths_bad.v    Reset synchronizer output in an update accept
// ============================================================================

module serow_mxu (clk, rst_n, test_mode, scan_en, update, data_in, status_out);
  input  clk;
  input  rst_n;
  input  test_mode;
  input  scan_en;
  input  update;
  input  data_in;
  output status_out;

  wire high;
  wire first_n;
  wire first;
  wire second_n;
  wire bypass_low;
  wire run;
  wire segment_reset;
  wire segment_keep;
  wire segment_next;
  wire segment_q_n;
  wire accept;
  wire request_n;
  wire shadow_clk;
  wire shadow_n;

  // ---- Synchronizer and test bypass -----------------------------------------

  // run = test_mode ? rst_n : stage_second, as synthesis builds it
  TIEHIx1_ASAP7_75t_R     u_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_L stage_first_reg (.CLK(clk), .D(high), .QN(first_n), .RESETN(rst_n), .SETN(high));
  INVx1_ASAP7_75t_R       u_first (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_L stage_second_reg (.CLK(clk), .D(first), .QN(second_n), .RESETN(rst_n), .SETN(high));
  NOR2x1_ASAP7_75t_R      u_bypass_low (.A(second_n), .B(test_mode), .Y(bypass_low));
  AO21x1_ASAP7_75t_R      u_bypass (.A1(test_mode), .A2(rst_n), .B(bypass_low), .Y(run));

  // ---- Reset register and the segment it clears -----------------------------

  DFFHQNx1_ASAP7_75t_L    segment_reset_reg (.CLK(clk), .D(run), .QN(segment_reset));
  INVx1_ASAP7_75t_R       u_segment_keep (.A(segment_reset), .Y(segment_keep));
  AND2x2_ASAP7_75t_R      u_segment_next (.A(data_in), .B(segment_keep), .Y(segment_next));
  DFFHQNx1_ASAP7_75t_L    segment_q_reg (.CLK(clk), .D(segment_next), .QN(segment_q_n));

  // ---- Update accept read by a register and a clock gate --------------------

  AND2x2_ASAP7_75t_R      u_accept (.A(update), .B(run), .Y(accept));
  DFFHQNx1_ASAP7_75t_L    request_reg (.CLK(clk), .D(accept), .QN(request_n));
  ICGx1_ASAP7_75t_R       u_shadow_gate (.CLK(clk), .ENA(accept), .SE(scan_en), .GCLK(shadow_clk));
  DFFHQNx1_ASAP7_75t_L    shadow_reg (.CLK(shadow_clk), .D(data_in), .QN(shadow_n));

  // ---- Register of the reset alone whose output leaves as data --------------

  DFFHQNx1_ASAP7_75t_L    status_reg (.CLK(clk), .D(run), .QN(status_out));

endmodule
