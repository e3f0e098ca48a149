// ============================================================================
// mdf_pkg.sv
// Field positions and codes shared by all levels
// ============================================================================

package mdf_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DESC_WIDTH  = 256;
  localparam int REQ_WIDTH   = 185;
  localparam int SLOT_WIDTH  = 92;
  localparam int COPY_WIDTH  = 128;
  localparam int DATA_WIDTH  = 64;
  localparam int TREES       = 8;
  localparam int SLICE_PORTS = 16;

  // Copy queue entries per slice, also the issue gate's credit count
  localparam int COPY_QUEUE_DEPTH = 24;

  // --------------------------------------------------------------------------
  // Forwarding descriptor, request slot and result slot
  // --------------------------------------------------------------------------
  localparam int BUFFER_LSB    = 0;
  localparam int BUFFER_MSB    = 23;
  localparam int ARRIVAL_LSB   = 24;
  localparam int ARRIVAL_MSB   = 29;
  localparam int DOMAIN_LSB    = 30;
  localparam int DOMAIN_MSB    = 38;
  localparam int GROUP_LSB     = 39;
  localparam int GROUP_MSB     = 48;
  localparam int HOP_LSB       = 49;
  localparam int HOP_MSB       = 54;
  localparam int EGRESS_LSB    = 55;
  localparam int EGRESS_MSB    = 70;
  localparam int INGRESS_LSB   = 71;
  localparam int INGRESS_MSB   = 86;
  localparam int FLOW_LSB      = 87;
  localparam int FLOW_MSB      = 182;
  localparam int DESC_INGRESS  = 254;
  localparam int DESC_CONFIG   = 255;
  localparam int REQ_INGRESS   = 183;
  localparam int REQ_CONFIG    = 184;
  localparam int TREE_LSB      = 87;
  localparam int TREE_MSB      = 89;
  localparam int KIND_LSB      = 90;
  localparam int KIND_MSB      = 91;

  localparam logic [1:0] KIND_DROP    = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;

  // --------------------------------------------------------------------------
  // Configuration packet
  // --------------------------------------------------------------------------
  localparam int CFG_DATA_LSB    = 0;
  localparam int CFG_DATA_MSB    = 63;
  localparam int CFG_ADDRESS_LSB = 64;
  localparam int CFG_ADDRESS_MSB = 75;
  localparam int CFG_TABLE_LSB   = 76;
  localparam int CFG_TABLE_MSB   = 79;
  localparam int CFG_TARGET_LSB  = 80;
  localparam int CFG_TARGET_MSB  = 82;
  localparam int CFG_WRITE       = 83;

  localparam logic [2:0] TARGET_LOOKUP = 3'd0;
  localparam logic [2:0] TARGET_SLICE0 = 3'd1;
  localparam logic [2:0] TARGET_ALL    = 3'd5;
  localparam logic [2:0] TARGET_TOP    = 3'd6;
  localparam logic [2:0] TARGET_NONE   = 3'd7;

  // Lookup tables
  localparam logic [3:0] LOOKUP_WAY0      = 4'd0;
  localparam logic [3:0] LOOKUP_ADJACENCY = 4'd4;
  localparam logic [3:0] LOOKUP_ROOT      = 4'd5;
  localparam logic [3:0] LOOKUP_HASH_TREE = 4'd6;
  localparam logic [3:0] LOOKUP_LOCAL     = 4'd7;
  localparam logic [3:0] LOOKUP_HOP       = 4'd8;
  localparam logic [3:0] LOOKUP_DROPS     = 4'd9;

  // Slice tables
  localparam logic [3:0] SLICE_PRUNING = 4'd0;
  localparam logic [3:0] SLICE_GROUP   = 4'd1;
  localparam logic [3:0] SLICE_TREE    = 4'd2;
  localparam logic [3:0] SLICE_MAC     = 4'd3;
  localparam logic [3:0] SLICE_VLAN    = 4'd4;
  localparam logic [3:0] SLICE_COUNTER = 4'd5;

  // Top tables
  localparam logic [3:0] TOP_STATUS  = 4'd0;
  localparam logic [3:0] TOP_CREDITS = 4'd1;

  // --------------------------------------------------------------------------
  // Nickname way entry
  // --------------------------------------------------------------------------
  localparam int WAY_NICK_LSB    = 0;
  localparam int WAY_NICK_MSB    = 15;
  localparam int WAY_ALLOWED_LSB = 16;
  localparam int WAY_ALLOWED_MSB = 23;
  localparam int WAY_VALID       = 33;

  // --------------------------------------------------------------------------
  // Drop reasons, in priority order
  // --------------------------------------------------------------------------
  localparam logic [2:0] DROP_NO_TREE     = 3'd0;
  localparam logic [2:0] DROP_HOP_ZERO    = 3'd1;
  localparam logic [2:0] DROP_MISS        = 3'd2;
  localparam logic [2:0] DROP_SEVERAL     = 3'd3;
  localparam logic [2:0] DROP_NOT_ALLOWED = 3'd4;
  localparam logic [2:0] DROP_REVERSE     = 3'd5;
  localparam int         DROP_REASONS     = 6;

  // --------------------------------------------------------------------------
  // Copy descriptor
  // --------------------------------------------------------------------------
  localparam int COPY_BUFFER_LSB  = 0;
  localparam int COPY_BUFFER_MSB  = 23;
  localparam int COPY_PORT_LSB    = 24;
  localparam int COPY_PORT_MSB    = 29;
  localparam int COPY_HOP_LSB     = 30;
  localparam int COPY_HOP_MSB     = 35;
  localparam int COPY_EGRESS_LSB  = 36;
  localparam int COPY_EGRESS_MSB  = 51;
  localparam int COPY_INGRESS_LSB = 52;
  localparam int COPY_INGRESS_MSB = 67;
  localparam int COPY_VLAN_LSB    = 68;
  localparam int COPY_VLAN_MSB    = 79;
  localparam int COPY_MAC_LSB     = 80;
  localparam int COPY_MAC_MSB     = 127;

  // --------------------------------------------------------------------------
  // Hash polynomials
  // --------------------------------------------------------------------------
  localparam logic [31:0] WAY_POLY     = 32'h392F1D07;   // way w in bits 8w+7..8w
  localparam logic [15:0] FLOW_POLY    = 16'h1021;
  localparam logic [15:0] FLOW_INIT    = 16'hFFFF;

endpackage
