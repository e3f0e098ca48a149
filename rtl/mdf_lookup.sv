// ============================================================================
// mdf_lookup.sv
// Lookup partition: tree selection and forwarding checks
// ============================================================================

module mdf_lookup
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  input  logic [REQ_WIDTH-1:0]  req_data,

  output logic                  res_valid,
  output logic [SLOT_WIDTH-1:0] res_data,

  output logic                  rd_valid,
  output logic [DATA_WIDTH-1:0] rd_data,

  output logic                  init_done,

  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            scan_out
);

  localparam int FIELD_WIDTH = INGRESS_MSB + 1;
  localparam int STAGE_WIDTH = TREE_MSB + 1;
  localparam int TABLES      = int'(LOOKUP_DROPS) + 1;

  localparam logic [3:0] LOOKUP_WAY3 = LOOKUP_WAY0 + 4'd3;

  logic                   reset;
  logic                   clearing;
  logic [7:0]             clear_row;

  logic                   stage2_valid;
  logic [REQ_WIDTH-1:0]   stage2_request;
  logic                   stage2_config;
  logic                   stage2_ingress;
  logic                   stage2_forward;
  logic                   stage2_transit;

  logic [33:0]            config_data;
  logic [11:0]            config_address;
  logic [3:0]             config_table;
  logic [2:0]             config_target;
  logic                   config_write;
  logic                   lookup_config;
  logic                   address_defined;
  logic [TABLES-1:0]      table_access;
  logic                   register_read;

  logic                   stage3_valid;
  logic [FIELD_WIDTH-1:0] stage3_slot;
  logic                   stage3_config;
  logic                   stage3_ingress;
  logic                   stage3_adjacency;
  logic                   stage3_drops;
  logic [FIELD_WIDTH-1:0] selected_fields;

  logic                   stage4_valid;
  logic [FIELD_WIDTH-1:0] stage4_slot;
  logic                   stage4_config;
  logic                   stage4_ingress;
  logic                   stage4_adjacency;
  logic                   stage4_drops;

  logic                   stage5_valid;
  logic [STAGE_WIDTH-1:0] stage5_slot;
  logic                   stage5_config;
  logic                   stage5_ingress;
  logic                   stage5_adjacency;
  logic                   stage5_drops;
  logic                   stage5_no_tree;
  logic                   stage5_transit;
  logic                   early_drop;
  logic [2:0]             early_reason;

  logic                   stage6_valid;
  logic [STAGE_WIDTH-1:0] stage6_slot;
  logic                   stage6_config;
  logic                   stage6_ingress;
  logic                   stage6_drops;
  logic                   stage6_early_drop;
  logic [2:0]             stage6_reason;

  logic                   stage7_valid;
  logic [STAGE_WIDTH-1:0] stage7_slot;
  logic                   stage7_config;
  logic                   stage7_ingress;
  logic                   stage7_drops;
  logic                   stage7_early_drop;
  logic [2:0]             stage7_reason;
  logic                   slot_dropped;
  logic [1:0]             result_kind;

  logic [DROP_REASONS-1:0] drop_count;

  // Unit outputs
  logic [16:0]            tree_read_data;
  logic [15:0]            root_nickname;
  logic [15:0]            local_nickname;
  logic [5:0]             default_hop_count;
  logic [2:0]             stage4_tree;
  logic                   stage4_no_tree;

  logic                   nickname_read_valid;
  logic [33:0]            nickname_read_data;
  logic [1:0]             stage5_hit_way;
  logic [7:0]             stage5_hit_row;
  logic                   stage5_miss;
  logic                   stage5_several;
  logic                   stage5_allowed;

  logic                   reverse_ok;
  logic                   adjacency_read_valid;
  logic [63:0]            adjacency_read_data;

  logic                   drops_read_valid;
  logic [31:0]            drops_read_data;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_request <= req_data;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------

  logic clear_clk;

  assign clearing = ~init_done;

  mdf_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (clearing | reset),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= init_done | (&clear_row);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: slot decode
  // --------------------------------------------------------------------------

  // Bit 254 is reserved in a configuration packet, so it marks an ingress frame only in a descriptor.
  assign stage2_config  = stage2_request[REQ_CONFIG];
  assign stage2_ingress = stage2_request[REQ_INGRESS] & ~stage2_config;
  assign stage2_forward = stage2_valid & ~stage2_config;
  assign stage2_transit = stage2_forward & ~stage2_ingress;

  assign config_data    = stage2_request[CFG_DATA_LSB +: 34];
  assign config_address = stage2_request[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB];
  assign config_table   = stage2_request[CFG_TABLE_MSB:CFG_TABLE_LSB];
  assign config_target  = stage2_request[CFG_TARGET_MSB:CFG_TARGET_LSB];
  assign config_write   = stage2_request[CFG_WRITE];
  assign lookup_config  = stage2_valid & stage2_config & (config_target == TARGET_LOOKUP);

  // Defined addresses
  always_comb begin
    case (config_table)
      LOOKUP_ADJACENCY: address_defined = config_address[11:10] == '0;
      LOOKUP_ROOT:      address_defined = config_address[11:3] == '0;
      LOOKUP_HASH_TREE: address_defined = config_address[11:4] == '0;
      LOOKUP_LOCAL:     address_defined = config_address == '0;
      LOOKUP_HOP:       address_defined = config_address == '0;
      LOOKUP_DROPS:     address_defined = (config_address[11:3] == '0) & (config_address[2:0] < 3'(DROP_REASONS));
      default:          address_defined = (config_table <= LOOKUP_WAY3) & (config_address[11:8] == '0);
    endcase
  end

  always_comb begin
    for (int i = 0; i < TABLES; i++) begin
      table_access[i] = lookup_config & address_defined & (config_table == 4'(i));
    end
  end

  // Reads of register tables and undefined reads are answered here. The SRAM tables and the
  // counters answer from their own stages.
  assign register_read = lookup_config & ~config_write & ~table_access[LOOKUP_DROPS] & ~|table_access[LOOKUP_ADJACENCY:LOOKUP_WAY0];

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Cycle 3
  logic stage3_clk;

  mdf_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_slot      <= stage2_request[FIELD_WIDTH-1:0];
    stage3_config    <= stage2_config;
    stage3_ingress   <= stage2_ingress;
    stage3_adjacency <= table_access[LOOKUP_ADJACENCY];
    stage3_drops     <= table_access[LOOKUP_DROPS];
  end

  // Cycle 4: ingress frames take their header fields from the tables
  always_comb begin
    selected_fields = stage3_slot;
    if (stage3_ingress) begin
      selected_fields[HOP_MSB:HOP_LSB]         = default_hop_count;
      selected_fields[EGRESS_MSB:EGRESS_LSB]   = root_nickname;
      selected_fields[INGRESS_MSB:INGRESS_LSB] = local_nickname;
    end
  end

  logic stage4_clk;

  mdf_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_slot      <= selected_fields;
    stage4_config    <= stage3_config;
    stage4_ingress   <= stage3_ingress;
    stage4_adjacency <= stage3_adjacency;
    stage4_drops     <= stage3_drops;
  end

  // Cycle 5
  logic stage5_clk;

  mdf_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_slot      <= {stage4_tree, stage4_slot};
    stage5_config    <= stage4_config;
    stage5_ingress   <= stage4_ingress;
    stage5_adjacency <= stage4_adjacency;
    stage5_drops     <= stage4_drops;
    stage5_no_tree   <= stage4_no_tree;
  end

  assign stage5_transit = stage5_valid & ~stage5_config & ~stage5_ingress;

  // Cycle 6: drop reasons 0 to 4 in priority order
  always_comb begin
    early_drop   = 1'b1;
    early_reason = DROP_REVERSE;
    if (stage5_no_tree) begin
      early_reason = DROP_NO_TREE;
    end else if (stage5_slot[HOP_MSB:HOP_LSB] == '0) begin
      early_reason = DROP_HOP_ZERO;
    end else if (stage5_ingress) begin
      early_drop   = 1'b0;
    end else if (stage5_miss) begin
      early_reason = DROP_MISS;
    end else if (stage5_several) begin
      early_reason = DROP_SEVERAL;
    end else if (!stage5_allowed) begin
      early_reason = DROP_NOT_ALLOWED;
    end else begin
      early_drop   = 1'b0;
    end
  end

  logic stage6_clk;

  mdf_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_slot       <= stage5_slot;
    stage6_config     <= stage5_config;
    stage6_ingress    <= stage5_ingress;
    stage6_drops      <= stage5_drops;
    stage6_early_drop <= early_drop;
    stage6_reason     <= early_reason;
  end

  // Cycle 7
  logic stage7_clk;

  mdf_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (stage6_valid),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_slot       <= stage6_slot;
    stage7_config     <= stage6_config;
    stage7_ingress    <= stage6_ingress;
    stage7_drops      <= stage6_drops;
    stage7_early_drop <= stage6_early_drop;
    stage7_reason     <= stage6_reason;
  end

  // --------------------------------------------------------------------------
  // Cycle 8: result
  // --------------------------------------------------------------------------

  assign slot_dropped = stage7_early_drop | (~stage7_ingress & ~reverse_ok);

  // Only the reverse-path counter waits for the adjacency record.
  always_comb begin
    for (int r = 0; r < int'(DROP_REVERSE); r++) begin
      drop_count[r] = stage7_valid & ~stage7_config & stage7_early_drop & (stage7_reason == 3'(r));
    end
    drop_count[DROP_REVERSE] = stage7_valid & ~stage7_config & ~stage7_early_drop & ~stage7_ingress & ~reverse_ok;
  end

  always_comb begin
    if (stage7_config) begin
      result_kind = KIND_CONFIG;
    end else if (slot_dropped) begin
      result_kind = KIND_DROP;
    end else begin
      result_kind = KIND_FORWARD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      res_valid <= stage7_valid;
      rd_valid  <= register_read | nickname_read_valid | adjacency_read_valid | drops_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {result_kind, stage7_slot};
    rd_data  <= DATA_WIDTH'(tree_read_data) | DATA_WIDTH'(nickname_read_data) | adjacency_read_data | DATA_WIDTH'(drops_read_data);
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  mdf_lookup_tree u_tree (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stage2_forward    (stage2_forward),
    .egress_nickname   (stage2_request[EGRESS_MSB:EGRESS_LSB]),
    .flow_key          (stage2_request[FLOW_MSB:FLOW_LSB]),
    .table_access      (table_access[LOOKUP_HOP:LOOKUP_ROOT]),
    .config_write      (config_write),
    .config_address    (config_address[3:0]),
    .config_data       (config_data[16:0]),
    .read_data         (tree_read_data),
    .stage3_forward    (stage3_valid & ~stage3_config),
    .stage3_ingress    (stage3_ingress),
    .root_nickname     (root_nickname),
    .local_nickname    (local_nickname),
    .default_hop_count (default_hop_count),
    .stage4_tree       (stage4_tree),
    .stage4_no_tree    (stage4_no_tree)
  );

  mdf_lookup_nickname u_nickname (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .clearing         (clearing),
    .clear_row        (clear_row),
    .stage2_transit   (stage2_transit),
    .stage2_config    (stage2_config),
    .lookup_nickname  (stage2_request[INGRESS_MSB:INGRESS_LSB]),
    .way_access       (table_access[LOOKUP_WAY3:LOOKUP_WAY0]),
    .config_write     (config_write),
    .config_row       (config_address[7:0]),
    .config_data      (config_data),
    .compare_nickname (stage4_slot[INGRESS_MSB:INGRESS_LSB]),
    .tree             (stage4_tree),
    .read_valid       (nickname_read_valid),
    .read_data        (nickname_read_data),
    .stage5_hit_way   (stage5_hit_way),
    .stage5_hit_row   (stage5_hit_row),
    .stage5_miss      (stage5_miss),
    .stage5_several   (stage5_several),
    .stage5_allowed   (stage5_allowed)
  );

  mdf_lookup_adjacency u_adjacency (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .clear_row      (clear_row),
    .stage5_transit (stage5_transit),
    .hit_way        (stage5_hit_way),
    .hit_row        (stage5_hit_row),
    .tree           (stage5_slot[TREE_MSB:TREE_LSB]),
    .config_access  (stage5_valid & stage5_adjacency),
    .config_write   (stage5_slot[CFG_WRITE]),
    .config_address (stage5_slot[CFG_ADDRESS_LSB +: 10]),
    .config_data    (stage5_slot[CFG_DATA_MSB:CFG_DATA_LSB]),
    .arrival_port   (stage7_slot[ARRIVAL_MSB:ARRIVAL_LSB]),
    .reverse_ok     (reverse_ok),
    .read_valid     (adjacency_read_valid),
    .read_data      (adjacency_read_data)
  );

  mdf_lookup_drops u_drops (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .drop          (drop_count),
    .config_access (stage7_valid & stage7_drops),
    .config_write  (stage7_slot[CFG_WRITE]),
    .config_row    (stage7_slot[CFG_ADDRESS_LSB +: 3]),
    .read_valid    (drops_read_valid),
    .read_data     (drops_read_data)
  );

endmodule
