// ============================================================================
// mdf_slice_config.sv
// Slice register tables and read data
// ============================================================================

module mdf_slice_config
  import mdf_pkg::*;
#(
  parameter int MAC_WIDTH  = COPY_MAC_MSB - COPY_MAC_LSB + 1,
  parameter int VLAN_WIDTH = COPY_VLAN_MSB - COPY_VLAN_LSB + 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              config_read,
  input  logic                              config_write,
  input  logic [5:0]                        config_hit,
  input  logic [SLICE_PORTS-1:0]            config_select,
  input  logic [MAC_WIDTH-1:0]              config_data,
  input  logic [DATA_WIDTH-1:0]             table_data,
  input  logic                              count_valid,
  input  logic [3:0]                        count_port,
  output logic [TREES*SLICE_PORTS-1:0]      tree_masks,
  output logic [SLICE_PORTS*MAC_WIDTH-1:0]  port_macs,
  output logic [SLICE_PORTS*VLAN_WIDTH-1:0] port_vlans,
  output logic                              rd_valid,
  output logic [DATA_WIDTH-1:0]             rd_data
);

  localparam int COUNTER_WIDTH = 32;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic       tree_write;
  logic       mac_write;
  logic       vlan_write;
  logic       counter_write;

  assign tree_write    = config_write & config_hit[int'(SLICE_TREE)];
  assign mac_write     = config_write & config_hit[int'(SLICE_MAC)];
  assign vlan_write    = config_write & config_hit[int'(SLICE_VLAN)];
  assign counter_write = config_write & config_hit[int'(SLICE_COUNTER)];

  // --------------------------------------------------------------------------
  // Tree port masks
  // --------------------------------------------------------------------------
  logic [SLICE_PORTS-1:0] tree_mask [TREES];

  for (genvar t = 0; t < TREES; t++) begin : tree_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [SLICE_PORTS-1:0] mask_q;

    assign entry_write = tree_write & config_select[t];

    mdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset)
        mask_q <= '0;
      else
        mask_q <= config_data[SLICE_PORTS-1:0];
    end

    assign tree_mask[t]                             = mask_q;
    assign tree_masks[SLICE_PORTS*t +: SLICE_PORTS] = mask_q;
  end

  // --------------------------------------------------------------------------
  // Port source MAC, VLAN and copy counter
  // --------------------------------------------------------------------------
  logic [MAC_WIDTH-1:0]     mac [SLICE_PORTS];
  logic [VLAN_WIDTH-1:0]    vlan [SLICE_PORTS];
  logic [COUNTER_WIDTH-1:0] counter [SLICE_PORTS];

  for (genvar p = 0; p < SLICE_PORTS; p++) begin : port_entry
    logic                     port_hit;
    logic                     mac_clk;
    logic                     vlan_clk;
    logic                     counter_clk;
    logic                     count;
    logic                     clear;
    logic [MAC_WIDTH-1:0]     mac_q;
    logic [VLAN_WIDTH-1:0]    vlan_q;
    logic [COUNTER_WIDTH-1:0] counter_q;

    assign port_hit = config_select[p];

    // Source MAC
    mdf_clock_gate u_mac_gate (
      .clk       (clk),
      .enable    ((mac_write & port_hit) | reset),
      .scan_en   (scan_en),
      .gated_clk (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
      if (reset)
        mac_q <= '0;
      else
        mac_q <= config_data;
    end

    // VLAN
    mdf_clock_gate u_vlan_gate (
      .clk       (clk),
      .enable    ((vlan_write & port_hit) | reset),
      .scan_en   (scan_en),
      .gated_clk (vlan_clk)
    );

    always_ff @(posedge vlan_clk) begin
      if (reset)
        vlan_q <= '0;
      else
        vlan_q <= config_data[VLAN_WIDTH-1:0];
    end

    // Copy counter
    assign count = count_valid & (count_port == p);
    assign clear = counter_write & port_hit;

    mdf_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (count | clear | reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // A copy that leaves in the cycle of a clear is ordered after it, so the
    // counter restarts at one.
    always_ff @(posedge counter_clk) begin
      if (reset)
        counter_q <= '0;
      else if (clear)
        counter_q <= COUNTER_WIDTH'(count);
      else
        counter_q <= counter_q + 1'b1;
    end

    assign mac[p]                                 = mac_q;
    assign vlan[p]                                = vlan_q;
    assign counter[p]                             = counter_q;
    assign port_macs[MAC_WIDTH*p +: MAC_WIDTH]    = mac_q;
    assign port_vlans[VLAN_WIDTH*p +: VLAN_WIDTH] = vlan_q;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [SLICE_PORTS-1:0]   tree_read;
  logic [MAC_WIDTH-1:0]     mac_read;
  logic [VLAN_WIDTH-1:0]    vlan_read;
  logic [COUNTER_WIDTH-1:0] counter_read;
  logic [DATA_WIDTH-1:0]    read_value;
  logic                     read_clk;

  // A tree address has bit 3 low, so the low half of the select serves it
  always_comb begin
    tree_read    = '0;
    mac_read     = '0;
    vlan_read    = '0;
    counter_read = '0;
    for (int t = 0; t < TREES; t++)
      tree_read = tree_read | (tree_mask[t] & {SLICE_PORTS{config_select[t]}});
    for (int p = 0; p < SLICE_PORTS; p++) begin
      mac_read     = mac_read | (mac[p] & {MAC_WIDTH{config_select[p]}});
      vlan_read    = vlan_read | (vlan[p] & {VLAN_WIDTH{config_select[p]}});
      counter_read = counter_read | (counter[p] & {COUNTER_WIDTH{config_select[p]}});
    end
  end

  // Undefined tables and addresses have no hit bit and read as zero
  assign read_value = (table_data & {DATA_WIDTH{config_hit[int'(SLICE_PRUNING)] | config_hit[int'(SLICE_GROUP)]}})
                    | DATA_WIDTH'(tree_read & {SLICE_PORTS{config_hit[int'(SLICE_TREE)]}})
                    | DATA_WIDTH'(mac_read & {MAC_WIDTH{config_hit[int'(SLICE_MAC)]}})
                    | DATA_WIDTH'(vlan_read & {VLAN_WIDTH{config_hit[int'(SLICE_VLAN)]}})
                    | DATA_WIDTH'(counter_read & {COUNTER_WIDTH{config_hit[int'(SLICE_COUNTER)]}});

  always_ff @(posedge clk) begin
    if (reset)
      rd_valid <= 1'b0;
    else
      rd_valid <= config_read;
  end

  mdf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (config_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_value;
  end

endmodule
