// ============================================================================
// mxu_requantizer.sv    Column requantizer, one column per cycle
// ============================================================================

module mxu_requantizer (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          valid_reset,
  input  logic [15:0]   lfsr_reset,

  // Column from the drain, rows 0..7 and 8..15
  input  logic          in_valid,
  input  logic [255:0]  in_upper,
  input  logic [255:0]  in_lower,
  input  logic [8:0]    in_scale_upper,
  input  logic [8:0]    in_scale_lower,
  input  logic          in_round_mode,

  // Seeds from a configuration copy, zero already replaced
  input  logic          seed_load,
  input  logic [255:0]  seed_value,

  // Output block, registered by the output queue
  output logic          out_valid,
  output logic [135:0]  out_block,
  output logic          event_out_range
);

  // ---- Stage 0: common scale and half shifts -------------------------------

  logic [8:0] upper_minus_lower;
  logic [8:0] lower_minus_upper;
  logic       upper_larger;
  logic [8:0] scale_distance;
  logic [5:0] half_shift;

  assign upper_minus_lower = in_scale_upper - in_scale_lower;
  assign lower_minus_upper = in_scale_lower - in_scale_upper;
  assign upper_larger      = in_scale_upper >= in_scale_lower;
  assign scale_distance    = upper_larger ? upper_minus_lower : lower_minus_upper;
  assign half_shift        = (scale_distance > 9'd48) ? 6'd48 : scale_distance[5:0];

  logic        r0_valid;
  logic [15:0][31:0] r0_value;
  logic [8:0]  r0_scale;
  logic [5:0]  r0_shift_upper;
  logic [5:0]  r0_shift_lower;
  logic        r0_round_mode;
  logic        r0_clk;

  mxu_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    for (int k = 0; k < 8; k++) begin
      r0_value[k]     <= in_upper[32*k +: 32];
      r0_value[k + 8] <= in_lower[32*k +: 32];
    end
    r0_scale       <= upper_larger ? in_scale_upper : in_scale_lower;
    r0_shift_upper <= upper_larger ? 6'd0 : half_shift;
    r0_shift_lower <= upper_larger ? half_shift : 6'd0;
    r0_round_mode  <= in_round_mode;
  end

  // ---- Stage 1: aligned magnitudes -----------------------------------------

  // Only the bit length of the largest magnitude is needed, and that is the
  // bit length of the OR of all magnitudes, so no comparator tree is built.
  // A negative lane is shifted in one's complement, which needs no adder:
  // |a| = ((~v) >> delta) + 1, and the +1 only lengthens the magnitude when
  // the shifted bits are all ones below their top bit.
  logic [15:0][32:0] lane_length;
  logic [32:0]       magnitude_or;

  for (genvar k = 0; k < 16; k++) begin : g_length
    logic        negative;
    logic [31:0] complement;
    logic [31:0] shifted;
    logic [30:0] filled;
    logic        carry_out;

    assign negative   = r0_value[k][31];
    assign complement = r0_value[k] ^ {32{negative}};
    assign shifted    = complement >> ((k < 8) ? r0_shift_upper : r0_shift_lower);
    assign filled     = shifted[30:0] | ~shifted[31:1];
    assign carry_out  = negative && (&filled);

    assign lane_length[k] = carry_out ? {shifted, 1'b1} : {1'b0, shifted};
  end

  always_comb begin
    magnitude_or = '0;
    for (int k = 0; k < 16; k++) begin
      magnitude_or = magnitude_or | lane_length[k];
    end
  end

  // Limits of the output shift s for both ranges, and the exponent base,
  // are found here from S so that stage 2 only compares and adds s.
  logic [4:0] low_limit;
  logic       high_always;
  logic [4:0] high_limit;
  logic [7:0] exponent_base;

  always_comb begin
    logic [8:0] below_low;
    below_low     = 9'd133 - r0_scale;
    low_limit     = (r0_scale >= 9'd133) ? 5'd0 : ((below_low > 9'd27) ? 5'd27 : below_low[4:0]);
    high_always   = r0_scale > 9'd387;
    high_limit    = (r0_scale >= 9'd362) ? 5'(9'd387 - r0_scale) : 5'd31;
    exponent_base = 8'(r0_scale - 9'd133);
  end

  // Shift for an exponent below range, s' = 133 - S, found ahead of time
  logic [7:0] low_shift;
  logic [5:0] low_total_upper;
  logic [5:0] low_total_lower;

  assign low_shift = (r0_scale >= 9'd133) ? 8'd0 : 8'(9'd133 - r0_scale);

  always_comb begin
    logic [8:0] sum_upper;
    logic [8:0] sum_lower;
    sum_upper       = {1'b0, low_shift} + {3'd0, r0_shift_upper};
    sum_lower       = {1'b0, low_shift} + {3'd0, r0_shift_lower};
    low_total_upper = (sum_upper > 9'd48) ? 6'd48 : sum_upper[5:0];
    low_total_lower = (sum_lower > 9'd48) ? 6'd48 : sum_lower[5:0];
  end

  logic        r1_valid;
  logic [15:0][31:0] r1_value;
  logic [25:0] r1_magnitude_or;
  logic [4:0]  r1_low_limit;
  logic        r1_high_always;
  logic [4:0]  r1_high_limit;
  logic [7:0]  r1_exponent_base;
  logic [5:0]  r1_shift_upper;
  logic [5:0]  r1_shift_lower;
  logic [5:0]  r1_low_total_upper;
  logic [5:0]  r1_low_total_lower;
  logic        r1_round_mode;
  logic        r1_clk;

  mxu_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_value           <= r0_value;
    r1_magnitude_or    <= magnitude_or[32:7];
    r1_low_limit       <= low_limit;
    r1_high_always     <= high_always;
    r1_high_limit      <= high_limit;
    r1_exponent_base   <= exponent_base;
    r1_shift_upper     <= r0_shift_upper;
    r1_shift_lower     <= r0_shift_lower;
    r1_low_total_upper <= low_total_upper;
    r1_low_total_lower <= low_total_lower;
    r1_round_mode      <= r0_round_mode;
  end

  // ---- Stage 2: output exponent and row shifts -----------------------------

  // s = max(0, L - 7) is the bit length of the OR above bit 6
  logic [4:0] output_shift;

  always_comb begin
    output_shift = '0;
    for (int i = 0; i < 26; i++) begin
      if (r1_magnitude_or[i]) begin
        output_shift = 5'(i + 1);
      end
    end
  end

  logic       range_high;
  logic       range_low;
  logic [7:0] exponent_out;
  logic [5:0] total_upper;
  logic [5:0] total_lower;

  // E = S + s - 133 is above range for s > 387 - S and below it for
  // s < 133 - S.
  assign range_high = r1_high_always || (output_shift > r1_high_limit);
  assign range_low  = output_shift < r1_low_limit;

  always_comb begin
    logic [6:0] sum_upper;
    logic [6:0] sum_lower;
    if (range_high) begin
      exponent_out = 8'd254;
    end else if (range_low) begin
      exponent_out = 8'd0;
    end else begin
      exponent_out = r1_exponent_base + {3'd0, output_shift};
    end

    sum_upper = {1'b0, r1_shift_upper} + {2'd0, output_shift};
    sum_lower = {1'b0, r1_shift_lower} + {2'd0, output_shift};
    if (range_low) begin
      total_upper = r1_low_total_upper;
      total_lower = r1_low_total_lower;
    end else begin
      total_upper = (sum_upper > 7'd48) ? 6'd48 : sum_upper[5:0];
      total_lower = (sum_lower > 7'd48) ? 6'd48 : sum_lower[5:0];
    end
  end

  logic        r2_valid;
  logic [15:0][31:0] r2_value;
  logic [5:0]  r2_total_upper;
  logic [5:0]  r2_total_lower;
  logic [7:0]  r2_exponent;
  logic        r2_range_high;
  logic        r2_out_range;
  logic        r2_round_mode;
  logic        r2_clk;

  mxu_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_value       <= r1_value;
    r2_total_upper <= total_upper;
    r2_total_lower <= total_lower;
    r2_exponent    <= exponent_out;
    r2_range_high  <= range_high;
    r2_out_range   <= range_high || range_low;
    r2_round_mode  <= r1_round_mode;
  end

  // ---- Stage 3: row shift and dropped bits ---------------------------------

  // One 48-bit shift of {v, 16 zeros} gives q in its upper 32 bits and the
  // top 16 dropped bits (f16) in its lower 16 bits. The shift is capped at
  // 48, where q and f16 are all sign bits, as they are for any longer shift,
  // so f16 is exact for every shift. Bits dropped below f16 only matter to
  // the tie test of nearest-even; they are v's bits below t - 16.
  logic [31:0] below_mask_upper;
  logic [31:0] below_mask_lower;

  assign below_mask_upper = (r2_total_upper > 6'd16) ? 32'((33'd1 << (r2_total_upper - 6'd16)) - 33'd1) : 32'd0;
  assign below_mask_lower = (r2_total_lower > 6'd16) ? 32'((33'd1 << (r2_total_lower - 6'd16)) - 33'd1) : 32'd0;

  logic [15:0][7:0]  quotient;
  logic [15:0][15:0] fraction;
  logic [15:0]       sticky;
  logic [15:0]       saturate_pos;
  logic [15:0]       saturate_neg;

  for (genvar k = 0; k < 16; k++) begin : g_shift
    logic [47:0] shifted;
    logic [31:0] q;
    logic [5:0]  total;
    logic [31:0] below_mask;

    assign total      = (k < 8) ? r2_total_upper : r2_total_lower;
    assign below_mask = (k < 8) ? below_mask_upper : below_mask_lower;
    assign shifted    = $signed({r2_value[k], 16'd0}) >>> total;
    assign q          = shifted[47:16];

    assign quotient[k]     = q[7:0];
    assign fraction[k]     = shifted[15:0];
    assign sticky[k]       = (|shifted[14:0]) || (|(r2_value[k] & below_mask));
    assign saturate_pos[k] = !q[31] && ((|q[30:7]) || (&q[6:0]));
    assign saturate_neg[k] = q[31] && (!(&q[30:7]) || !(|q[6:0]));
  end

  logic        r3_valid;
  logic [15:0][7:0]  r3_quotient;
  logic [15:0][15:0] r3_fraction;
  logic [15:0]       r3_sticky;
  logic [15:0]       r3_saturate_pos;
  logic [15:0]       r3_saturate_neg;
  logic [7:0]  r3_exponent;
  logic        r3_range_high;
  logic        r3_out_range;
  logic        r3_round_mode;
  logic        r3_clk;

  mxu_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_quotient     <= quotient;
    r3_fraction     <= fraction;
    r3_sticky       <= sticky;
    r3_saturate_pos <= saturate_pos;
    r3_saturate_neg <= saturate_neg;
    r3_exponent     <= r2_exponent;
    r3_range_high   <= r2_range_high;
    r3_out_range    <= r2_out_range;
    r3_round_mode   <= r2_round_mode;
  end

  // ---- Stage valids --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (valid_reset) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r0_valid <= in_valid;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // ---- Lane LFSRs ----------------------------------------------------------

  logic [15:0][15:0] lfsr;

  for (genvar k = 0; k < 16; k++) begin : g_lfsr
    logic        lfsr_clk;
    logic [15:0] state;

    mxu_clock_gate u_lfsr_gate (
      .clk         (clk),
      .enable      (r3_valid || seed_load || lfsr_reset[k]),
      .test_enable (scan_en),
      .gated_clk   (lfsr_clk)
    );

    always_ff @(posedge lfsr_clk) begin
      if (lfsr_reset[k]) begin
        state <= 16'hACE1 ^ (16'h0101 * 16'(k));
      end else if (seed_load) begin
        state <= seed_value[16*k +: 16];
      end else begin
        state <= (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end

    assign lfsr[k] = state;
  end

  // ---- Stage 4: rounding and saturation ------------------------------------

  for (genvar k = 0; k < 16; k++) begin : g_round
    logic [15:0] fraction_k;
    logic [7:0]  quotient_k;
    logic        round_nearest;
    logic        round_stochastic;
    logic        round_up;
    logic [7:0]  rounded;
    logic [7:0]  mantissa;

    assign fraction_k       = r3_fraction[k];
    assign quotient_k       = r3_quotient[k];
    assign round_nearest    = fraction_k[15] && (r3_sticky[k] || quotient_k[0]);
    assign round_stochastic = ({1'b0, fraction_k} + {1'b0, lfsr[k]}) > 17'h0FFFF;
    assign round_up         = r3_round_mode ? round_stochastic : round_nearest;

    always_comb begin
      if (r3_saturate_pos[k]) begin
        rounded = 8'sd127;
      end else if (r3_saturate_neg[k]) begin
        rounded = -8'sd127;
      end else begin
        rounded = quotient_k + {7'd0, round_up};
      end
    end

    // Above range every nonzero mantissa goes to full scale with its sign
    always_comb begin
      if (r3_range_high && (rounded != 8'd0)) begin
        mantissa = rounded[7] ? -8'sd127 : 8'sd127;
      end else begin
        mantissa = rounded;
      end
    end

    assign out_block[8*k +: 8] = mantissa;
  end

  assign out_block[135:128] = r3_exponent;

  assign out_valid       = r3_valid;
  assign event_out_range = r3_valid && r3_out_range;

endmodule
