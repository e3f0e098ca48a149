// ============================================================================
// mdf_lookup_nickname.sv
// Four-way hashed nickname table and tag compare
// ============================================================================

module mdf_lookup_nickname
  import mdf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  clear_row,

  // Cycle 3
  input  logic        stage2_transit,
  input  logic        stage2_config,
  input  logic [15:0] lookup_nickname,
  input  logic [3:0]  way_access,
  input  logic        config_write,
  input  logic [7:0]  config_row,
  input  logic [33:0] config_data,

  // Cycle 5
  input  logic [15:0] compare_nickname,
  input  logic [2:0]  tree,
  output logic        read_valid,
  output logic [33:0] read_data,
  output logic [1:0]  stage5_hit_way,
  output logic [7:0]  stage5_hit_row,
  output logic        stage5_miss,
  output logic        stage5_several,
  output logic        stage5_allowed
);

  localparam int WAYS = 4;

  // Each hash bit is one XOR tree over the nickname bits that reach it, so that the CRC does not
  // synthesize to a 16-gate chain. The row of bit j marks those bits.
  function automatic logic [15:0] nickname_row(input logic [7:0] polynomial, input int hash_bit);
    logic [7:0][15:0] state;
    logic [15:0]      feedback;
    state = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback    = state[7];
      feedback[i] = ~feedback[i];
      for (int j = 7; j > 0; j--) begin
        state[j] = state[j-1] ^ (polynomial[j] ? feedback : '0);
      end
      state[0] = polynomial[0] ? feedback : '0;
    end
    return state[hash_bit];
  endfunction

  logic [WAYS-1:0][7:0] way_hash;
  logic [7:0]           way_address   [WAYS];
  logic [33:0]          way_read_data [WAYS];
  logic [WAYS-1:0]      way_enable;
  logic [WAYS-1:0]      way_write;
  logic [33:0]          way_write_data;
  logic [WAYS-1:0]      way_read;

  logic [WAYS-1:0][7:0] stage3_row;
  logic [WAYS-1:0][7:0] stage4_row;
  logic [33:0]          stage4_word   [WAYS];
  logic                 stage3_transit;
  logic                 stage4_transit;
  logic [WAYS-1:0]      stage3_read;
  logic                 stage3_config_read;
  logic                 stage4_config_read;
  logic [1:0]           stage3_read_way;
  logic [1:0]           stage4_read_way;

  logic [WAYS-1:0]      hit;
  logic [WAYS-1:0]      allowed_bit;
  logic [1:0]           hit_way;

  // --------------------------------------------------------------------------
  // Cycle 3: hashes and way access
  // --------------------------------------------------------------------------

  assign way_write_data = clearing ? '0 : config_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar j = 0; j < 8; j++) begin : g_hash
      localparam logic [15:0] ROW = nickname_row(WAY_POLY[8*w +: 8], j);

      assign way_hash[w][j] = ^(lookup_nickname & ROW);
    end

    assign way_enable[w]  = clearing | stage2_transit | way_access[w];
    assign way_write[w]   = clearing | (way_access[w] & config_write);
    assign way_read[w]    = ~clearing & (stage2_transit | (way_access[w] & ~config_write));
    assign way_address[w] = clearing ? clear_row : (stage2_config ? config_row : way_hash[w]);

    mdf_sram_256x34 u_sram (
      .clk        (clk),
      .enable     (way_enable[w]),
      .write      (way_write[w]),
      .address    (way_address[w]),
      .write_data (way_write_data),
      .read_data  (way_read_data[w])
    );

    // Loaded only after a read, because the macro output is undefined after an idle cycle.
    logic        word_clk;
    logic [33:0] word;

    mdf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (stage3_read[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= way_read_data[w];
    end

    assign stage4_word[w] = word;
  end

  // Read flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_transit     <= 1'b0;
      stage4_transit     <= 1'b0;
      stage3_read        <= '0;
      stage3_config_read <= 1'b0;
      stage4_config_read <= 1'b0;
    end else begin
      stage3_transit     <= stage2_transit;
      stage4_transit     <= stage3_transit;
      stage3_read        <= way_read;
      stage3_config_read <= |way_access & ~config_write;
      stage4_config_read <= stage3_config_read;
    end
  end

  always_ff @(posedge clk) begin
    stage3_read_way <= {way_access[3] | way_access[2], way_access[3] | way_access[1]};
    stage4_read_way <= stage3_read_way;
  end

  // --------------------------------------------------------------------------
  // Row pipeline
  // --------------------------------------------------------------------------

  logic stage3_clk;
  logic stage4_clk;

  mdf_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_transit),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  mdf_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_transit),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_row <= way_hash;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_row <= stage3_row;
  end

  // --------------------------------------------------------------------------
  // Cycle 5: tag compare
  // --------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit[w]         = stage4_word[w][WAY_VALID] & (stage4_word[w][WAY_NICK_MSB:WAY_NICK_LSB] == compare_nickname);
      allowed_bit[w] = stage4_word[w][WAY_ALLOWED_LSB + int'(tree)];
    end
  end

  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

  logic stage5_clk;

  mdf_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_transit),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_hit_way <= hit_way;
    stage5_hit_row <= stage4_row[hit_way];
    stage5_miss    <= ~|hit;
    stage5_several <= (hit[0] & (hit[1] | hit[2] | hit[3])) | (hit[1] & (hit[2] | hit[3])) | (hit[2] & hit[3]);
    stage5_allowed <= |(hit & allowed_bit);
  end

  // Configuration read of one way
  assign read_valid = stage4_config_read;
  assign read_data  = stage4_config_read ? stage4_word[stage4_read_way] : '0;

endmodule
