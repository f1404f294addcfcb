// ----------------------------------------------------------------------------
// mxu_output_queue.sv    Output queue, credit count and out_active
// ----------------------------------------------------------------------------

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

  // Credits are registered at the port and ignored while out_active is low
  logic credit_q;

  always_ff @(posedge clk) begin
    credit_q <= out_credit && out_active;
  end

  // ---- Queue control -------------------------------------------------------

  logic [2:0] fill;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [3:0] credit_count;
  logic       send;
  logic       push_accept;
  logic       credit_accept;

  // A send in the same cycle frees an entry for the arriving column
  assign send          = (fill != 3'd0) && (credit_count != 4'd0);
  assign push_accept   = push_valid && ((fill != 3'd4) || send);
  assign credit_accept = credit_q && ((credit_count != 4'd15) || send);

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
      credit_count  <= credit_count + {3'd0, credit_accept} - {3'd0, send};
      out_valid     <= send;
    end
  end

  // ---- Queue entries -------------------------------------------------------

  logic [135:0] entry [0:3];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_accept && (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= push_block;
    end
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
  assign event_credit_overflow = credit_q && !credit_accept;

endmodule
