// ============================================================================
// mdf_slice_mask.sv
// Pruning and group tables, slice mask
// ============================================================================

module mdf_slice_mask
  import mdf_pkg::*;
#(
  parameter int ENTRY_WIDTH = 62,
  parameter int MAC_WIDTH   = COPY_MAC_MSB - COPY_MAC_LSB + 1
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [1:0]                     slice_id,
  input  logic                           slot_valid,
  input  logic [SLOT_WIDTH-1:0]          slot_data,
  input  logic [TREES*SLICE_PORTS-1:0]   tree_masks,
  output logic                           init_done,
  output logic                           forward,
  output logic                           enqueue,
  output logic                           drop,
  output logic [SLICE_PORTS-1:0]         entry_mask,
  output logic [ENTRY_WIDTH-1:0]         entry_data,
  output logic                           config_read,
  output logic                           config_write,
  output logic [5:0]                     config_hit,
  output logic [SLICE_PORTS-1:0]         config_select,
  output logic [MAC_WIDTH-1:0]           config_data,
  output logic [DATA_WIDTH-1:0]          table_data
);

  localparam int CARRY_WIDTH = TREE_MSB + 1;
  localparam int ROW_WIDTH   = TREES * SLICE_PORTS;
  localparam int TABLES      = 6;

  // --------------------------------------------------------------------------
  // Table clear after reset
  // --------------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_clk;

  mdf_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (clearing | reset),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end else begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clearing  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 11: slot decode and table addresses
  // --------------------------------------------------------------------------
  logic [1:0]  kind;
  logic [2:0]  target;
  logic [3:0]  table_code;
  logic [11:0] address;
  logic [8:0]  domain;
  logic [7:0]  group_row;
  logic        own_target;
  logic        slot_forward;
  logic        slot_drop;
  logic        slot_read;
  logic        slot_write;

  assign kind       = slot_data[KIND_MSB:KIND_LSB];
  assign target     = slot_data[CFG_TARGET_MSB:CFG_TARGET_LSB];
  assign table_code = slot_data[CFG_TABLE_MSB:CFG_TABLE_LSB];
  assign address    = slot_data[CFG_ADDRESS_MSB:CFG_ADDRESS_LSB];
  assign domain     = slot_data[DOMAIN_MSB:DOMAIN_LSB];
  assign group_row  = slot_data[GROUP_MSB:GROUP_LSB+2];
  assign own_target = target == TARGET_SLICE0 + {1'b0, slice_id};

  // One bit per slice table, set only for a defined address
  logic [TABLES-1:0] table_hit;

  assign table_hit[int'(SLICE_PRUNING)] = (table_code == SLICE_PRUNING) & (address[11:10] == '0);
  assign table_hit[int'(SLICE_GROUP)]   = (table_code == SLICE_GROUP) & (address[11:8] == '0);
  assign table_hit[int'(SLICE_TREE)]    = (table_code == SLICE_TREE) & (address[11:3] == '0);
  assign table_hit[int'(SLICE_MAC)]     = (table_code == SLICE_MAC) & (address[11:4] == '0);
  assign table_hit[int'(SLICE_VLAN)]    = (table_code == SLICE_VLAN) & (address[11:4] == '0);
  assign table_hit[int'(SLICE_COUNTER)] = (table_code == SLICE_COUNTER) & (address[11:4] == '0);

  // Reads of all slices are answered by the top level
  assign slot_forward = slot_valid & (kind == KIND_FORWARD);
  assign slot_drop    = slot_valid & (kind == KIND_DROP);
  assign slot_read    = slot_valid & (kind == KIND_CONFIG) & ~slot_data[CFG_WRITE] & own_target;
  assign slot_write   = slot_valid & (kind == KIND_CONFIG) & slot_data[CFG_WRITE] & (own_target | target == TARGET_ALL);

  // Pruning table access
  logic                 pruning_access;
  logic                 pruning_row_write;
  logic                 staging_write;
  logic [1:0]           pruning_read;
  logic [1:0]           pruning_enable;
  logic [7:0]           pruning_address;
  logic [ROW_WIDTH-1:0] pruning_write_data;
  logic [ROW_WIDTH-1:0] pruning_read_data [2];
  logic [DATA_WIDTH-1:0] staging;

  assign pruning_access    = table_hit[int'(SLICE_PRUNING)];
  assign pruning_row_write = slot_write & pruning_access & address[0];
  assign staging_write     = slot_write & pruning_access & ~address[0];

  for (genvar m = 0; m < 2; m++) begin : pruning_macro
    assign pruning_read[m]   = (slot_forward & (domain[8] == m)) | (slot_read & pruning_access & (address[9] == m));
    assign pruning_enable[m] = clearing | pruning_read[m] | (pruning_row_write & (address[9] == m));

    mdf_sram_256x128 u_pruning (
      .clk        (clk),
      .enable     (pruning_enable[m]),
      .write      (clearing | pruning_row_write),
      .address    (pruning_address),
      .write_data (pruning_write_data),
      .read_data  (pruning_read_data[m])
    );
  end

  always_comb begin
    if (clearing)
      pruning_address = clear_row;
    else if (slot_forward)
      pruning_address = domain[7:0];
    else
      pruning_address = address[8:1];
  end

  assign pruning_write_data = clearing ? '0 : {slot_data[CFG_DATA_MSB:CFG_DATA_LSB], staging};

  // Group table access
  logic                  group_access;
  logic                  group_read;
  logic                  group_write;
  logic [7:0]            group_address;
  logic [DATA_WIDTH-1:0] group_read_data;

  assign group_access = table_hit[int'(SLICE_GROUP)];
  assign group_read   = slot_forward | (slot_read & group_access);
  assign group_write  = slot_write & group_access;

  always_comb begin
    if (clearing)
      group_address = clear_row;
    else if (slot_forward)
      group_address = group_row;
    else
      group_address = address[7:0];
  end

  mdf_sram_256x64 u_group (
    .clk        (clk),
    .enable     (clearing | group_read | group_write),
    .write      (clearing | group_write),
    .address    (group_address),
    .write_data (clearing ? '0 : slot_data[CFG_DATA_MSB:CFG_DATA_LSB]),
    .read_data  (group_read_data)
  );

  // Pruning staging register
  logic staging_clk;

  mdf_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_write | reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset)
      staging <= '0;
    else
      staging <= slot_data[CFG_DATA_MSB:CFG_DATA_LSB];
  end

  // --------------------------------------------------------------------------
  // Cycle 11 registers
  // --------------------------------------------------------------------------
  logic                   stage11_forward;
  logic                   stage11_drop;
  logic                   stage11_read;
  logic                   stage11_write;
  logic [1:0]             stage11_pruning_read;
  logic                   stage11_group_read;
  logic [CARRY_WIDTH-1:0] stage11_data;
  logic [TABLES-1:0]      stage11_hit;
  logic                   stage11_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage11_forward      <= 1'b0;
      stage11_drop         <= 1'b0;
      stage11_read         <= 1'b0;
      stage11_write        <= 1'b0;
      stage11_pruning_read <= '0;
      stage11_group_read   <= 1'b0;
    end else begin
      stage11_forward      <= slot_forward;
      stage11_drop         <= slot_drop;
      stage11_read         <= slot_read;
      stage11_write        <= slot_write;
      stage11_pruning_read <= pruning_read;
      stage11_group_read   <= group_read;
    end
  end

  mdf_clock_gate u_stage11_gate (
    .clk       (clk),
    .enable    (slot_forward | slot_read | slot_write),
    .scan_en   (scan_en),
    .gated_clk (stage11_clk)
  );

  always_ff @(posedge stage11_clk) begin
    stage11_data <= slot_data[CARRY_WIDTH-1:0];
    stage11_hit  <= table_hit;
  end

  // --------------------------------------------------------------------------
  // Cycle 12 registers
  // --------------------------------------------------------------------------
  logic                   stage12_forward;
  logic                   stage12_drop;
  logic                   stage12_read;
  logic                   stage12_write;
  logic [CARRY_WIDTH-1:0] stage12_data;
  logic [TABLES-1:0]      stage12_hit;
  logic [2*TREES-1:0]     stage12_row_select;
  logic [TREES-1:0]       stage12_tree_select;
  logic [3:0]             stage12_quarter_select;
  logic [SLICE_PORTS-1:0] stage12_index_select;
  logic [ROW_WIDTH-1:0]   pruning_q [2];
  logic [DATA_WIDTH-1:0]  group_q;
  logic                   stage12_clk;
  logic                   group_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage12_forward <= 1'b0;
      stage12_drop    <= 1'b0;
      stage12_read    <= 1'b0;
      stage12_write   <= 1'b0;
    end else begin
      stage12_forward <= stage11_forward;
      stage12_drop    <= stage11_drop;
      stage12_read    <= stage11_read;
      stage12_write   <= stage11_write;
    end
  end

  mdf_clock_gate u_stage12_gate (
    .clk       (clk),
    .enable    (stage11_forward | stage11_read | stage11_write),
    .scan_en   (scan_en),
    .gated_clk (stage12_clk)
  );

  // Selects for cycle 13 are decoded here, where the cycle has slack
  always_ff @(posedge stage12_clk) begin
    stage12_data           <= stage11_data;
    stage12_hit            <= stage11_hit;
    stage12_row_select     <= (2*TREES)'(1) << {stage11_data[DOMAIN_MSB], stage11_data[TREE_MSB:TREE_LSB]};
    stage12_tree_select    <= TREES'(1) << stage11_data[TREE_MSB:TREE_LSB];
    stage12_quarter_select <= 4'(1) << stage11_data[GROUP_LSB+1:GROUP_LSB];
    stage12_index_select   <= SLICE_PORTS'(1) << stage11_data[CFG_ADDRESS_LSB+3:CFG_ADDRESS_LSB];
  end

  // SRAM outputs are only valid in the cycle after an enabled read, so each
  // bank loads only then.
  for (genvar m = 0; m < 2; m++) begin : pruning_capture
    logic                 capture_clk;
    logic [ROW_WIDTH-1:0] row_q;

    mdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage11_pruning_read[m]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      row_q <= pruning_read_data[m];
    end

    assign pruning_q[m] = row_q;
  end

  mdf_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (stage11_group_read),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_q <= group_read_data;
  end

  // --------------------------------------------------------------------------
  // Cycle 13: slice mask
  // --------------------------------------------------------------------------
  logic [5:0]             arrival;
  logic [SLICE_PORTS-1:0] pruning_bits;
  logic [SLICE_PORTS-1:0] group_bits;
  logic [SLICE_PORTS-1:0] tree_bits;
  logic [SLICE_PORTS-1:0] arrival_bit;

  // Table bits by one-hot select
  always_comb begin
    pruning_bits = '0;
    group_bits   = '0;
    tree_bits    = '0;
    for (int i = 0; i < 2*TREES; i++)
      pruning_bits = pruning_bits | (pruning_q[i / TREES][SLICE_PORTS*(i % TREES) +: SLICE_PORTS] & {SLICE_PORTS{stage12_row_select[i]}});
    for (int g = 0; g < 4; g++)
      group_bits = group_bits | (group_q[SLICE_PORTS*g +: SLICE_PORTS] & {SLICE_PORTS{stage12_quarter_select[g]}});
    for (int t = 0; t < TREES; t++)
      tree_bits = tree_bits | (tree_masks[SLICE_PORTS*t +: SLICE_PORTS] & {SLICE_PORTS{stage12_tree_select[t]}});
  end

  assign arrival     = stage12_data[ARRIVAL_MSB:ARRIVAL_LSB];
  assign arrival_bit = (arrival[5:4] == slice_id) ? SLICE_PORTS'(1) << arrival[3:0] : '0;

  assign entry_mask = tree_bits & pruning_bits & group_bits & ~arrival_bit;
  assign forward    = stage12_forward;
  assign enqueue    = stage12_forward & (entry_mask != '0);
  assign drop       = stage12_drop | (stage12_forward & (entry_mask == '0));

  // Queue entry
  assign entry_data = {stage12_data[INGRESS_MSB:INGRESS_LSB],
                       stage12_data[EGRESS_MSB:EGRESS_LSB],
                       stage12_data[HOP_MSB:HOP_LSB] - 6'd1,
                       stage12_data[BUFFER_MSB:BUFFER_LSB]};

  // --------------------------------------------------------------------------
  // Cycle 13: configuration access
  // --------------------------------------------------------------------------
  logic                 config_macro;
  logic                 config_half;
  logic [ROW_WIDTH-1:0] config_row;

  assign config_read    = stage12_read;
  assign config_write   = stage12_write;
  assign config_hit     = stage12_hit;
  assign config_select  = stage12_index_select;
  assign config_macro   = stage12_data[CFG_ADDRESS_LSB+9];
  assign config_half    = stage12_data[CFG_ADDRESS_LSB];
  assign config_data    = stage12_data[CFG_DATA_LSB+MAC_WIDTH-1:CFG_DATA_LSB];

  assign config_row = config_macro ? pruning_q[1] : pruning_q[0];

  always_comb begin
    if (stage12_hit[int'(SLICE_PRUNING)])
      table_data = config_half ? config_row[ROW_WIDTH-1:DATA_WIDTH] : config_row[DATA_WIDTH-1:0];
    else
      table_data = group_q;
  end

endmodule
