// ============================================================================
// mdf_slice_link.sv
// Copy link credits and link up
// ============================================================================

module mdf_slice_link (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic copy_credit,
  input  logic init_done,
  input  logic send,
  output logic credit_available,
  output logic copy_link_up
);

  // --------------------------------------------------------------------------
  // Link up and credit input
  // --------------------------------------------------------------------------
  logic       credit_q;
  logic [1:0] link_up_delay;
  logic       counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q      <= 1'b0;
      copy_link_up  <= 1'b0;
      link_up_delay <= '0;
    end else begin
      credit_q      <= copy_credit;
      copy_link_up  <= init_done;
      link_up_delay <= {link_up_delay[0], copy_link_up};
    end
  end

  // A pulse counts only if the link was already up in the cycle before it
  // reached the port. Credits granted before the rise are void.
  assign counted = credit_q & link_up_delay[1];

  // --------------------------------------------------------------------------
  // Credit counter
  // --------------------------------------------------------------------------
  logic [5:0] credits;
  logic       credit_clk;

  mdf_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (counted | send | reset),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset)
      credits <= '0;
    else
      credits <= credits + 6'(counted) - 6'(send);
  end

  assign credit_available = credits != '0;

`ifndef SYNTHESIS
  // Flops start at random values in simulation, so the checks wait for a
  // reset that lasts two cycles. A reset register that merely starts at 1
  // holds for one cycle only. Scan shift loads every register with chain
  // data and leaves the inputs free, so the checks are off while scan_en is
  // high and stay off until the next such reset with scan_en low.
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset & ~scan_en;
    if (scan_en)
      checks_armed <= 1'b0;
    else if (reset & reset_seen)
      checks_armed <= 1'b1;
  end

  credit_no_overflow : assert property (@(posedge clk) disable iff (scan_en | reset | ~checks_armed) ~counted | send | (credits != '1));
`endif

endmodule
