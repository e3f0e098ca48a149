// ============================================================================
// mdf_top_station.sv
// Result station in front of one slice
// ============================================================================

module mdf_top_station
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  res_valid,
  input  logic [SLOT_WIDTH-1:0] res_data,
  output logic                  slot_valid,
  output logic [SLOT_WIDTH-1:0] slot_data
);

  logic slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= res_valid;
    end
  end

  mdf_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (res_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data <= res_data;
  end

endmodule
