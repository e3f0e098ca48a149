// ============================================================================
// mdf_top_reset.sv
// Reset synchronizers and distribution registers
// ============================================================================

module mdf_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic partition_rst_n,
  output logic local_rst_n
);

  logic sync_rst_n;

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

  // The west-edge handshake registers close two edges ahead of the local
  // reset on a synchronizer of their own. Loads of the west strip on u_sync
  // pull it and the distribution register away from the partitions' rst_n
  // pins, whose nets are held to the reset budgets.
  mdf_reset_sync u_port_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (port_rst_n)
  );

endmodule
