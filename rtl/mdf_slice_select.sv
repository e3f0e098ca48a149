// ============================================================================
// mdf_slice_select.sv
// Copy select and copy register
// ============================================================================

module mdf_slice_select
  import mdf_pkg::*;
#(
  parameter int ENTRY_WIDTH = 62,
  parameter int MAC_WIDTH   = COPY_MAC_MSB - COPY_MAC_LSB + 1,
  parameter int VLAN_WIDTH  = COPY_VLAN_MSB - COPY_VLAN_LSB + 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [1:0]                        slice_id,
  input  logic                              head_valid,
  input  logic [SLICE_PORTS-1:0]            head_mask,
  input  logic [ENTRY_WIDTH-1:0]            head_data,
  input  logic                              credit_available,
  input  logic [SLICE_PORTS*MAC_WIDTH-1:0]  port_macs,
  input  logic [SLICE_PORTS*VLAN_WIDTH-1:0] port_vlans,
  output logic                              send,
  output logic                              last,
  output logic [SLICE_PORTS-1:0]            send_bit,
  output logic                              copy_valid,
  output logic [COPY_WIDTH-1:0]             copy_data
);

  localparam int BUFFER_WIDTH = COPY_BUFFER_MSB - COPY_BUFFER_LSB + 1;

  // --------------------------------------------------------------------------
  // Cycle 14: lowest port of the head entry
  // --------------------------------------------------------------------------
  logic [3:0]            port;
  logic [MAC_WIDTH-1:0]  source_mac;
  logic [VLAN_WIDTH-1:0] vlan;
  logic [COPY_WIDTH-1:0] copy_next;

  assign send     = head_valid & credit_available;
  assign send_bit = head_mask & (~head_mask + 1'b1);
  assign last     = (head_mask & ~send_bit) == '0;

  // Port number and table lookup by the one-hot bit
  always_comb begin
    port       = '0;
    source_mac = '0;
    vlan       = '0;
    for (int p = 0; p < SLICE_PORTS; p++) begin
      port       = port | (send_bit[p] ? 4'(p) : 4'd0);
      source_mac = source_mac | (port_macs[MAC_WIDTH*p +: MAC_WIDTH] & {MAC_WIDTH{send_bit[p]}});
      vlan       = vlan | (port_vlans[VLAN_WIDTH*p +: VLAN_WIDTH] & {VLAN_WIDTH{send_bit[p]}});
    end
  end

  // Copy descriptor
  always_comb begin
    copy_next[COPY_BUFFER_MSB:COPY_BUFFER_LSB] = head_data[BUFFER_WIDTH-1:0];
    copy_next[COPY_PORT_MSB:COPY_PORT_LSB]     = {slice_id, port};
    copy_next[COPY_INGRESS_MSB:COPY_HOP_LSB]   = head_data[ENTRY_WIDTH-1:BUFFER_WIDTH];
    copy_next[COPY_VLAN_MSB:COPY_VLAN_LSB]     = vlan;
    copy_next[COPY_MAC_MSB:COPY_MAC_LSB]       = source_mac;
  end

  // --------------------------------------------------------------------------
  // Copy register
  // --------------------------------------------------------------------------
  logic copy_clk;

  always_ff @(posedge clk) begin
    if (reset)
      copy_valid <= 1'b0;
    else
      copy_valid <= send;
  end

  mdf_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= copy_next;
  end

endmodule
