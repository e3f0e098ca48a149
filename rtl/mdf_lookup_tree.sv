// ============================================================================
// mdf_lookup_tree.sv
// Tree roots, hash-to-tree table and tree selection
// ============================================================================

module mdf_lookup_tree
  import mdf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Cycle 3
  input  logic        stage2_forward,
  input  logic [15:0] egress_nickname,
  input  logic [95:0] flow_key,
  input  logic [3:0]  table_access,
  input  logic        config_write,
  input  logic [3:0]  config_address,
  input  logic [16:0] config_data,
  output logic [16:0] read_data,

  // Cycle 4
  input  logic        stage3_forward,
  input  logic        stage3_ingress,
  output logic [15:0] root_nickname,
  output logic [15:0] local_nickname,
  output logic [5:0]  default_hop_count,
  output logic [2:0]  stage4_tree,
  output logic        stage4_no_tree
);

  // Positions in table_access
  localparam int ACCESS_ROOT      = 0;
  localparam int ACCESS_HASH_TREE = 1;
  localparam int ACCESS_LOCAL     = 2;
  localparam int ACCESS_HOP       = 3;

  // Root entry, as the configuration packet carries it
  localparam int ROOT_VALID = 16;

  localparam int HASH_ROWS = 16;

  // The hash is built from one XOR tree for each bit, because the bit-serial loop synthesizes to a
  // chain of 96 gates. The row of bit j marks the key bits that reach it, and its bit 96 holds the
  // part that comes from the initial value.
  function automatic logic [96:0] flow_row(input int hash_bit);
    logic [15:0][96:0] state;
    logic [96:0]       feedback;
    for (int j = 0; j < 16; j++) begin
      state[j] = {FLOW_INIT[j], 96'b0};
    end
    for (int i = 95; i >= 0; i--) begin
      feedback    = state[15];
      feedback[i] = ~feedback[i];
      for (int j = 15; j > 0; j--) begin
        state[j] = state[j-1] ^ (FLOW_POLY[j] ? feedback : '0);
      end
      state[0] = FLOW_POLY[0] ? feedback : '0;
    end
    return state[hash_bit];
  endfunction

  logic [16:0] root      [TREES];
  logic [2:0]  hash_tree [HASH_ROWS];

  logic [TREES-1:0] root_write;
  logic             hash_tree_write;
  logic             local_write;
  logic             hop_write;
  logic             read_strobe;

  logic [TREES-1:0] root_match;
  logic [TREES-1:0] stage3_root_match;
  logic [3:0]       flow_hash;
  logic [3:0]       stage3_hash_index;

  logic [2:0]       hashed_tree;
  logic [2:0]       matched_tree;
  logic [2:0]       selected_tree;
  logic             tree_missing;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      root_write[t] = table_access[ACCESS_ROOT] & config_write & (config_address[2:0] == 3'(t));
    end
  end

  assign hash_tree_write = table_access[ACCESS_HASH_TREE] & config_write;
  assign local_write     = table_access[ACCESS_LOCAL] & config_write;
  assign hop_write       = table_access[ACCESS_HOP] & config_write;

  for (genvar t = 0; t < TREES; t++) begin : g_root
    logic        root_clk;
    logic [16:0] entry;

    mdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (root_write[t] | reset),
      .scan_en   (scan_en),
      .gated_clk (root_clk)
    );

    always_ff @(posedge root_clk) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= config_data;
      end
    end

    assign root[t] = entry;
  end

  // Hash-to-tree table
  logic hash_tree_clk;

  mdf_clock_gate u_hash_tree_gate (
    .clk       (clk),
    .enable    (hash_tree_write | reset),
    .scan_en   (scan_en),
    .gated_clk (hash_tree_clk)
  );

  always_ff @(posedge hash_tree_clk) begin
    for (int i = 0; i < HASH_ROWS; i++) begin
      if (reset) begin
        hash_tree[i] <= '0;
      end else if (config_address == 4'(i)) begin
        hash_tree[i] <= config_data[2:0];
      end
    end
  end

  // Local nickname
  logic local_clk;

  mdf_clock_gate u_local_gate (
    .clk       (clk),
    .enable    (local_write | reset),
    .scan_en   (scan_en),
    .gated_clk (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (reset) begin
      local_nickname <= '0;
    end else begin
      local_nickname <= config_data[15:0];
    end
  end

  // Default hop count
  logic hop_clk;

  mdf_clock_gate u_hop_gate (
    .clk       (clk),
    .enable    (hop_write | reset),
    .scan_en   (scan_en),
    .gated_clk (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    if (reset) begin
      default_hop_count <= '0;
    end else begin
      default_hop_count <= config_data[5:0];
    end
  end

  // Register read
  assign read_strobe = |table_access & ~config_write;

  always_comb begin
    read_data = '0;
    if (read_strobe) begin
      unique case (1'b1)
        table_access[ACCESS_ROOT]:      read_data = root[config_address[2:0]];
        table_access[ACCESS_HASH_TREE]: read_data = {14'b0, hash_tree[config_address]};
        table_access[ACCESS_LOCAL]:     read_data = {1'b0, local_nickname};
        default:                        read_data = {11'b0, default_hop_count};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: root match and flow hash
  // --------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      root_match[t] = root[t][ROOT_VALID] & (root[t][15:0] == egress_nickname);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_flow_hash
    localparam logic [96:0] ROW = flow_row(j);

    assign flow_hash[j] = ROW[96] ^ (^(flow_key & ROW[95:0]));
  end

  logic stage3_clk;

  mdf_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_forward),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_root_match <= root_match;
    stage3_hash_index <= flow_hash;
  end

  // --------------------------------------------------------------------------
  // Cycle 4: tree selection
  // --------------------------------------------------------------------------

  assign hashed_tree   = hash_tree[stage3_hash_index];
  assign root_nickname = root[hashed_tree][15:0];

  // Lowest matching tree
  always_comb begin
    matched_tree = '0;
    for (int t = TREES - 1; t >= 0; t--) begin
      if (stage3_root_match[t]) begin
        matched_tree = 3'(t);
      end
    end
  end

  assign selected_tree = stage3_ingress ? hashed_tree : matched_tree;
  assign tree_missing  = stage3_ingress ? ~root[hashed_tree][ROOT_VALID] : ~|stage3_root_match;

  logic stage4_clk;

  mdf_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_forward),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_tree    <= selected_tree;
    stage4_no_tree <= tree_missing;
  end

endmodule
