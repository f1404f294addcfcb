// ============================================================================
// mxu_output_queue.sv    Output queue, credit count and out_active
// ============================================================================

module mxu_output_queue (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          output_reset,

  input  logic          push_valid,
  input  logic [135:0]  push_block,

  input  logic          out_credit,
  output logic          out_valid,
  output logic [135:0]  out_data,
  output logic          out_active,

  output logic          event_out_drop,
  output logic          event_credit_overflow
);

  // ---- Output side out of reset --------------------------------------------

  always_ff @(posedge clk) begin
    out_active <= !output_reset;
  end

  // ---- Queue control -------------------------------------------------------

  // The credit count follows out_valid, so a send is started only when a
  // credit is left after the block now on the port; a credit arriving in
  // the same cycle is counted but not yet spent.
  logic       credit;
  logic [2:0] fill;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [3:0] credit_count;
  logic       credit_left;
  logic       send;
  logic       queue_full;
  logic       push_accept;
  logic       credit_accept;

  assign credit        = out_credit && out_active;
  assign credit_left   = out_valid ? (credit_count > 4'd1) : (credit_count != 4'd0);
  assign send          = (fill != 3'd0) && credit_left;
  assign credit_accept = credit && ((credit_count != 4'd15) || out_valid);

  // The block on the port still counts as held in its cycle
  assign queue_full  = (fill == 3'd4) || ((fill == 3'd3) && out_valid);
  assign push_accept = push_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (output_reset) begin
      fill          <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      credit_count  <= 4'd0;
      out_valid     <= 1'b0;
    end else begin
      fill          <= fill + {2'd0, push_accept} - {2'd0, send};
      write_pointer <= write_pointer + {1'b0, push_accept};
      read_pointer  <= read_pointer + {1'b0, send};
      credit_count  <= credit_count + {3'd0, credit_accept} - {3'd0, out_valid};
      out_valid     <= send;
    end
  end

  // ---- Queue entries -------------------------------------------------------

  logic [135:0] entry [0:3];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [135:0] entry_q;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_accept && (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_block;
    end

    assign entry[e] = entry_q;
  end

  // ---- Output register -----------------------------------------------------

  logic send_clk;

  mxu_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    out_data <= entry[read_pointer];
  end

  assign event_out_drop        = push_valid && !push_accept;
  assign event_credit_overflow = credit && !credit_accept;

endmodule
