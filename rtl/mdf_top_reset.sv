// ============================================================================
// mdf_top_reset.sv
// Reset synchronizer and distribution registers
// ============================================================================

module mdf_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n,
  output logic partition_rst_n,
  output logic local_rst_n
);

  mdf_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  // The top registers the reset once more, as every partition does at its
  // port, so that all levels enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= sync_rst_n;
    local_rst_n     <= partition_rst_n;
  end

endmodule
