// ============================================================================
// mdf_top_response.sv
// One-entry read response buffer
// ============================================================================

module mdf_top_response
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  collect_valid,
  input  logic [DATA_WIDTH-1:0] collect_data,
  input  logic                  answer_valid,
  input  logic [DATA_WIDTH-1:0] answer_data,
  output logic                  resp_valid,
  input  logic                  resp_ready,
  output logic [DATA_WIDTH-1:0] resp_data,
  output logic                  response_done
);

  logic response_load;
  logic resp_clk;

  // The buffer is always empty on a load because only one read is outstanding.
  assign response_load = collect_valid | answer_valid;
  assign response_done = resp_valid & resp_ready;

  // resp_valid also closes on the ports' synchronized reset, which falls two
  // edges before rst_n here, so that no response is offered in a cycle in
  // which this buffer's reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (response_load | (resp_valid & ~resp_ready)) & port_rst_n;
    end
  end

  mdf_clock_gate u_resp_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data <= collect_valid ? collect_data : answer_data;
  end

endmodule
