// ============================================================================
// mxu_sequencer.sv    Pass sequencer and tile control
// ============================================================================

module mxu_sequencer #(
  parameter int COLUMNS    = 4,
  parameter int GROUP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  state_reset,
  input  logic                  control_reset,

  // Registered inputs
  input  logic                  act_valid_q,
  input  logic                  wgt_valid_q,
  input  logic                  act_hdr_valid_q,
  input  logic [7:0]            act_hdr_exp_q,
  input  logic                  act_hdr_sweep_q,
  input  logic                  wgt_hdr_valid_q,
  input  logic [7:0]            wgt_hdr_exp_q,
  input  logic [8*8-1:0]        act_block_exp,
  input  logic [8*COLUMNS-1:0]  wgt_block_exp,

  // Live configuration
  input  logic [5:0]            live_blocks_m1,
  input  logic [GROUP_BITS-1:0] live_groups_m1,
  input  logic                  live_round_mode,

  // Tile control, registered at edge 1
  output logic                  ctl_beat,
  output logic                  ctl_first,
  output logic                  ctl_last,
  output logic [7:0]            ctl_exp_a,
  output logic [7:0]            ctl_exp_w,

  // Pass attributes, in the cycle the tile result registers hold the pass
  output logic                  result_load,
  output logic                  result_half,
  output logic [GROUP_BITS-1:0] result_group,
  output logic [8:0]            result_scale,
  output logic                  result_round_mode,

  // Status events
  output logic                  event_lone_valid,
  output logic                  event_hdr_missing,
  output logic                  event_hdr_overrun,
  output logic                  event_pass_short,
  output logic                  event_no_pass,
  output logic                  event_exp_above,
  output logic                  event_sweep_short
);

  // ---- Beat classification -------------------------------------------------

  logic                  pending_a;
  logic                  pending_w;
  logic [7:0]            pending_exp_a;
  logic                  pending_sweep;
  logic [7:0]            pending_exp_w;
  logic                  pass_open;
  logic [5:0]            beat_count;
  logic [5:0]            pass_blocks_m1;
  logic [GROUP_BITS-1:0] sweep_groups_m1;
  logic                  sweep_round_mode;
  logic                  pass_half;
  logic [GROUP_BITS-1:0] pass_group;
  logic                  next_half;
  logic [GROUP_BITS-1:0] next_group;

  logic beat;
  logic open_pass;
  logic pass_beat;
  logic accepted;
  logic last_beat;
  logic pass_count_zero;
  logic first_of_sweep;

  assign beat      = act_valid_q && wgt_valid_q;
  assign open_pass = beat && pending_a && pending_w;
  assign pass_beat = beat && pass_open && !open_pass;
  assign accepted  = open_pass || pass_beat;
  assign last_beat = pass_beat && (beat_count == pass_blocks_m1);

  // A sweep bit in the activation slot makes the new pass pass 0
  assign pass_count_zero = !next_half && (next_group == '0);
  assign first_of_sweep  = pending_sweep || pass_count_zero;

  // ---- Headers -------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state_reset) begin
      pending_a <= 1'b0;
      pending_w <= 1'b0;
    end else begin
      pending_a <= act_hdr_valid_q || (pending_a && !open_pass);
      pending_w <= wgt_hdr_valid_q || (pending_w && !open_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (act_hdr_valid_q) begin
      pending_exp_a <= act_hdr_exp_q;
      pending_sweep <= act_hdr_sweep_q;
    end
    if (wgt_hdr_valid_q) begin
      pending_exp_w <= wgt_hdr_exp_q;
    end
  end

  // ---- Pass and sweep counters ---------------------------------------------

  logic [GROUP_BITS-1:0] groups_m1_in_use;
  logic                  open_half;
  logic [GROUP_BITS-1:0] open_group;

  assign open_half  = pending_sweep ? 1'b0 : next_half;
  assign open_group = pending_sweep ? '0 : next_group;

  // Pass 0 compares against the live value it samples in the same cycle
  assign groups_m1_in_use = first_of_sweep ? live_groups_m1 : sweep_groups_m1;

  always_ff @(posedge clk) begin
    if (state_reset) begin
      pass_open  <= 1'b0;
      next_half  <= 1'b0;
      next_group <= '0;
    end else begin
      if (open_pass) begin
        pass_open <= 1'b1;
      end else if (last_beat) begin
        pass_open <= 1'b0;
      end

      if (open_pass) begin
        if (open_group == groups_m1_in_use) begin
          next_half  <= !open_half;
          next_group <= '0;
        end else begin
          next_half  <= open_half;
          next_group <= open_group + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_pass) begin
      beat_count <= 6'd1;
    end else if (pass_beat) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_pass) begin
      pass_half  <= open_half;
      pass_group <= open_group;
    end
    if (open_pass && first_of_sweep) begin
      pass_blocks_m1   <= live_blocks_m1;
      sweep_groups_m1  <= live_groups_m1;
      sweep_round_mode <= live_round_mode;
    end
  end

  // ---- Tile control --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (control_reset) begin
      ctl_beat  <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last  <= 1'b0;
    end else begin
      ctl_beat  <= accepted;
      ctl_first <= open_pass;
      ctl_last  <= last_beat;
    end
  end

  // The header exponents of the open pass stay in ctl_exp_* until the next
  // pass opens.
  logic header_clk;

  mxu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (open_pass),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    ctl_exp_a <= pending_exp_a;
    ctl_exp_w <= pending_exp_w;
  end

  // ---- Pass attributes to the result load ----------------------------------

  // Only a last beat loads a result; a pass closed short is dropped. The
  // closing pass is the one open before this edge, so its attributes are
  // taken from the registers as they stand.
  logic                  attr_valid_1;
  logic                  attr_valid_2;
  logic                  attr_valid_3;
  logic                  attr_half_1;
  logic                  attr_half_2;
  logic                  attr_half_3;
  logic [GROUP_BITS-1:0] attr_group_1;
  logic [GROUP_BITS-1:0] attr_group_2;
  logic [GROUP_BITS-1:0] attr_group_3;
  logic [8:0]            attr_scale_1;
  logic [8:0]            attr_scale_2;
  logic [8:0]            attr_scale_3;
  logic                  attr_round_1;
  logic                  attr_round_2;
  logic                  attr_round_3;
  logic                  attr_clk_1;
  logic                  attr_clk_2;
  logic                  attr_clk_3;

  always_ff @(posedge clk) begin
    if (control_reset) begin
      attr_valid_1 <= 1'b0;
      attr_valid_2 <= 1'b0;
      attr_valid_3 <= 1'b0;
    end else begin
      attr_valid_1 <= last_beat;
      attr_valid_2 <= attr_valid_1;
      attr_valid_3 <= attr_valid_2;
    end
  end

  mxu_clock_gate u_attr_gate_1 (
    .clk         (clk),
    .enable      (last_beat),
    .test_enable (scan_en),
    .gated_clk   (attr_clk_1)
  );

  mxu_clock_gate u_attr_gate_2 (
    .clk         (clk),
    .enable      (attr_valid_1),
    .test_enable (scan_en),
    .gated_clk   (attr_clk_2)
  );

  mxu_clock_gate u_attr_gate_3 (
    .clk         (clk),
    .enable      (attr_valid_2),
    .test_enable (scan_en),
    .gated_clk   (attr_clk_3)
  );

  always_ff @(posedge attr_clk_1) begin
    attr_half_1  <= pass_half;
    attr_group_1 <= pass_group;
    attr_scale_1 <= {1'b0, ctl_exp_a} + {1'b0, ctl_exp_w};
    attr_round_1 <= sweep_round_mode;
  end

  always_ff @(posedge attr_clk_2) begin
    attr_half_2  <= attr_half_1;
    attr_group_2 <= attr_group_1;
    attr_scale_2 <= attr_scale_1;
    attr_round_2 <= attr_round_1;
  end

  always_ff @(posedge attr_clk_3) begin
    attr_half_3  <= attr_half_2;
    attr_group_3 <= attr_group_2;
    attr_scale_3 <= attr_scale_2;
    attr_round_3 <= attr_round_2;
  end

  assign result_load       = attr_valid_3;
  assign result_half       = attr_half_3;
  assign result_group      = attr_group_3;
  assign result_scale      = attr_scale_3;
  assign result_round_mode = attr_round_3;

  // ---- Status events -------------------------------------------------------

  logic [7:0] beat_exp_a;
  logic [7:0] beat_exp_w;
  logic       block_above;
  logic       exp_above_hit;

  assign beat_exp_a = open_pass ? pending_exp_a : ctl_exp_a;
  assign beat_exp_w = open_pass ? pending_exp_w : ctl_exp_w;

  always_comb begin
    block_above = 1'b0;
    for (int b = 0; b < 8; b++) begin
      block_above = block_above || (act_block_exp[8*b +: 8] > beat_exp_a);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      block_above = block_above || (wgt_block_exp[8*c +: 8] > beat_exp_w);
    end
  end

  // The comparison is registered once before it reaches the status bit,
  // because the block exponents come from the far input registers.
  always_ff @(posedge clk) begin
    if (control_reset) begin
      exp_above_hit <= 1'b0;
    end else begin
      exp_above_hit <= accepted && block_above;
    end
  end

  assign event_lone_valid  = act_valid_q != wgt_valid_q;
  assign event_hdr_missing = beat && !pass_open && (pending_a != pending_w);
  assign event_no_pass     = beat && !pass_open && !pending_a && !pending_w;
  assign event_pass_short  = open_pass && pass_open;
  assign event_hdr_overrun = (act_hdr_valid_q && pending_a && !open_pass)
                          || (wgt_hdr_valid_q && pending_w && !open_pass);
  assign event_exp_above   = exp_above_hit;
  assign event_sweep_short = open_pass && pending_sweep && !pass_count_zero;

endmodule
