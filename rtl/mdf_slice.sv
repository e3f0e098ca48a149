// ============================================================================
// mdf_slice.sv
// Egress slice partition for sixteen ports
// ============================================================================

module mdf_slice
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slice_id,
  input  logic                  slot_valid,
  input  logic [SLOT_WIDTH-1:0] slot_data,
  output logic                  copy_valid,
  output logic [COPY_WIDTH-1:0] copy_data,
  input  logic                  copy_credit,
  output logic                  copy_link_up,
  output logic [1:0]            queue_free,
  output logic                  rd_valid,
  output logic [DATA_WIDTH-1:0] rd_data,
  output logic                  init_done,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            scan_out
);

  localparam int MAC_WIDTH    = COPY_MAC_MSB - COPY_MAC_LSB + 1;
  localparam int VLAN_WIDTH   = COPY_VLAN_MSB - COPY_VLAN_LSB + 1;
  localparam int BUFFER_WIDTH = COPY_BUFFER_MSB - COPY_BUFFER_LSB + 1;
  localparam int ENTRY_WIDTH  = BUFFER_WIDTH + COPY_INGRESS_MSB - COPY_HOP_LSB + 1;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  logic                  reset;
  logic [1:0]            slice_id_q;
  logic                  slot_valid_q;
  logic [SLOT_WIDTH-1:0] slot_data_q;
  logic                  slot_clk;

  always_ff @(posedge clk) begin
    reset      <= ~rst_n;
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid_q <= 1'b0;
    else
      slot_valid_q <= slot_valid;
  end

  mdf_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_data_q <= slot_data;
  end

  // --------------------------------------------------------------------------
  // Tables and mask, cycles 11 to 13
  // --------------------------------------------------------------------------
  logic [TREES*SLICE_PORTS-1:0]      tree_masks;
  logic                              forward;
  logic                              enqueue;
  logic                              drop;
  logic [SLICE_PORTS-1:0]            entry_mask;
  logic [ENTRY_WIDTH-1:0]            entry_data;
  logic                              config_read;
  logic                              config_write;
  logic [5:0]                        config_hit;
  logic [SLICE_PORTS-1:0]            config_select;
  logic [MAC_WIDTH-1:0]              config_data;
  logic [DATA_WIDTH-1:0]             table_data;

  mdf_slice_mask #(
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .MAC_WIDTH   (MAC_WIDTH)
  ) u_mask (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .slice_id       (slice_id_q),
    .slot_valid     (slot_valid_q),
    .slot_data      (slot_data_q),
    .tree_masks     (tree_masks),
    .init_done      (init_done),
    .forward        (forward),
    .enqueue        (enqueue),
    .drop           (drop),
    .entry_mask     (entry_mask),
    .entry_data     (entry_data),
    .config_read    (config_read),
    .config_write   (config_write),
    .config_hit     (config_hit),
    .config_select  (config_select),
    .config_data    (config_data),
    .table_data     (table_data)
  );

  // --------------------------------------------------------------------------
  // Register tables, accessed in cycle 13
  // --------------------------------------------------------------------------
  logic [SLICE_PORTS*MAC_WIDTH-1:0]  port_macs;
  logic [SLICE_PORTS*VLAN_WIDTH-1:0] port_vlans;

  mdf_slice_config #(
    .MAC_WIDTH  (MAC_WIDTH),
    .VLAN_WIDTH (VLAN_WIDTH)
  ) u_config (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .config_read    (config_read),
    .config_write   (config_write),
    .config_hit     (config_hit),
    .config_select  (config_select),
    .config_data    (config_data),
    .table_data     (table_data),
    .count_valid    (copy_valid),
    .count_port     (copy_data[COPY_PORT_LSB+3:COPY_PORT_LSB]),
    .tree_masks     (tree_masks),
    .port_macs      (port_macs),
    .port_vlans     (port_vlans),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // --------------------------------------------------------------------------
  // Copy queue
  // --------------------------------------------------------------------------
  logic                   head_valid;
  logic [SLICE_PORTS-1:0] head_mask;
  logic [ENTRY_WIDTH-1:0] head_data;
  logic                   send;
  logic                   last;
  logic [SLICE_PORTS-1:0] send_bit;

  mdf_slice_queue #(
    .DEPTH       (COPY_QUEUE_DEPTH),
    .ENTRY_WIDTH (ENTRY_WIDTH)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .forward    (forward),
    .enqueue    (enqueue),
    .drop       (drop),
    .entry_mask (entry_mask),
    .entry_data (entry_data),
    .send       (send),
    .last       (last),
    .send_bit   (send_bit),
    .head_valid (head_valid),
    .head_mask  (head_mask),
    .head_data  (head_data),
    .queue_free (queue_free)
  );

  // --------------------------------------------------------------------------
  // Copy select, cycle 14
  // --------------------------------------------------------------------------
  logic credit_available;

  mdf_slice_select #(
    .ENTRY_WIDTH (ENTRY_WIDTH),
    .MAC_WIDTH   (MAC_WIDTH),
    .VLAN_WIDTH  (VLAN_WIDTH)
  ) u_select (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .slice_id         (slice_id_q),
    .head_valid       (head_valid),
    .head_mask        (head_mask),
    .head_data        (head_data),
    .credit_available (credit_available),
    .port_macs        (port_macs),
    .port_vlans       (port_vlans),
    .send             (send),
    .last             (last),
    .send_bit         (send_bit),
    .copy_valid       (copy_valid),
    .copy_data        (copy_data)
  );

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------
  mdf_slice_link u_link (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .copy_credit      (copy_credit),
    .init_done        (init_done),
    .send             (send),
    .credit_available (credit_available),
    .copy_link_up     (copy_link_up)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis, which also replaces this tie.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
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

  // The raw reset also disables the check, because the local reset register
  // holds no meaning before the first edge of rst_n reaches it.
  slice_id_constant : assert property (@(posedge clk) disable iff (scan_en | reset | ~rst_n | ~checks_armed) slice_id == slice_id_q);

  no_slot_during_clear : assert property (@(posedge clk) disable iff (scan_en | reset | ~checks_armed) ~slot_valid_q | init_done);
`endif

endmodule
