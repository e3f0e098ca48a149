// ============================================================================
// mdf_lookup_adjacency.sv
// Adjacency table and reverse-path check
// ============================================================================

module mdf_lookup_adjacency
  import mdf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  clear_row,

  // Cycle 6
  input  logic        stage5_transit,
  input  logic [1:0]  hit_way,
  input  logic [7:0]  hit_row,
  input  logic [2:0]  tree,
  input  logic        config_access,
  input  logic        config_write,
  input  logic [9:0]  config_address,
  input  logic [63:0] config_data,

  // Cycle 8
  input  logic [5:0]  arrival_port,
  output logic        reverse_ok,
  output logic        read_valid,
  output logic [63:0] read_data
);

  localparam int MACROS  = 2;
  localparam int ENTRIES = 32;

  // Record byte of one tree
  localparam int ENTRY_VALID = 7;

  logic [63:0]        staging;
  logic               staging_write;
  logic               row_write;
  logic               row_access;
  logic [1:0]         record_select;
  logic [7:0]         row;

  logic [MACROS-1:0]  macro_enable;
  logic [MACROS-1:0]  macro_read;
  logic               macro_write;
  logic [7:0]         macro_address;
  logic [127:0]       macro_write_data;
  logic [127:0]       macro_read_data [MACROS];

  logic [MACROS-1:0]  stage6_read;
  logic               stage6_config_read;
  logic               stage7_config_read;
  logic [4:0]         stage6_entry;
  logic [1:0]         stage7_select;
  logic [ENTRIES-1:0] stage7_entry_select;
  logic [127:0]       stage7_word     [MACROS];

  logic [63:0]        record;
  logic [7:0]         entry;

  // --------------------------------------------------------------------------
  // Cycle 6: row access
  // --------------------------------------------------------------------------

  // Address bits 9 and 8 of a configuration access take the place of the hit way.
  assign record_select = config_access ? config_address[9:8] : hit_way;
  assign row           = config_access ? config_address[7:0] : hit_row;
  assign staging_write = config_access & config_write & ~config_address[8];
  assign row_write     = config_access & config_write & config_address[8];
  assign row_access    = stage5_transit | (config_access & ~staging_write);

  assign macro_write      = clearing | row_write;
  assign macro_address    = clearing ? clear_row : row;
  assign macro_write_data = clearing ? '0 : {config_data, staging};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign macro_enable[m] = clearing | (row_access & (record_select[1] == 1'(m)));
    assign macro_read[m]   = ~clearing & ~row_write & row_access & (record_select[1] == 1'(m));

    mdf_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[m])
    );

    // Loaded only after a read, because the macro output is undefined after an idle cycle.
    logic         word_clk;
    logic [127:0] word;

    mdf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (stage6_read[m]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= macro_read_data[m];
    end

    assign stage7_word[m] = word;
  end

  // Staging register for the low record of a row
  logic staging_clk;

  mdf_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_write | reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging <= '0;
    end else begin
      staging <= config_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read flags and record select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_read        <= '0;
      stage6_config_read <= 1'b0;
      stage7_config_read <= 1'b0;
    end else begin
      stage6_read        <= macro_read;
      stage6_config_read <= config_access & ~config_write;
      stage7_config_read <= stage6_config_read;
    end
  end

  // The entry select is decoded a cycle early to keep the byte select off the high-fanout index bits.
  always_ff @(posedge clk) begin
    stage6_entry        <= {record_select, tree};
    stage7_select       <= stage6_entry[4:3];
    stage7_entry_select <= ENTRIES'(1) << stage6_entry;
  end

  // --------------------------------------------------------------------------
  // Cycle 8: reverse-path check
  // --------------------------------------------------------------------------

  always_comb begin
    entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry |= stage7_entry_select[k] ? stage7_word[k / 16][(k % 16) * 8 +: 8] : '0;
    end
  end

  assign reverse_ok = entry[ENTRY_VALID] & (entry[5:0] == arrival_port);

  // Configuration read of one record
  assign record     = stage7_word[stage7_select[1]][stage7_select[0] * 64 +: 64];
  assign read_valid = stage7_config_read;
  assign read_data  = stage7_config_read ? record : '0;

endmodule
