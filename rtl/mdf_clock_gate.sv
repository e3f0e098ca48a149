// ============================================================================
// mdf_clock_gate.sv
// Integrated clock gate with scan enable
// ============================================================================

module mdf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated so that simulation keeps its latch timing.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
