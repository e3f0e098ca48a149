// ============================================================================
// mdf_top_intake.sv
// Descriptor intake skid buffer
// ============================================================================

module mdf_top_intake
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_WIDTH-1:0] desc_data,
  input  logic                  init_done_all,
  input  logic                  head_pop,
  output logic                  head_valid,
  output logic [REQ_WIDTH-1:0]  head_word
);

  logic                 skid_valid;
  logic [REQ_WIDTH-1:0] skid_word;
  logic [REQ_WIDTH-1:0] desc_word;
  logic                 push;
  logic                 head_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;

  // Reserved bits 253:183 are not stored.
  assign desc_word = {desc_data[DESC_CONFIG], desc_data[DESC_INGRESS], desc_data[FLOW_MSB:0]};

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------
  assign push            = desc_valid & desc_ready;
  assign head_load       = (skid_valid & head_pop) | (~skid_valid & push & (~head_valid | head_pop));
  assign skid_load       = push & head_valid & ~head_pop;
  assign skid_valid_next = (skid_valid & ~head_pop) | skid_load;

  // desc_ready also closes on the ports' synchronized reset, which falls two
  // edges before rst_n here, so that the port is closed in every cycle in
  // which this buffer's reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      head_valid <= skid_valid | push | (head_valid & ~head_pop);
      skid_valid <= skid_valid_next;
      desc_ready <= init_done_all & ~skid_valid_next & port_rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Head and skid entries
  // --------------------------------------------------------------------------
  mdf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  mdf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= skid_valid ? skid_word : desc_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= desc_word;
  end

endmodule
