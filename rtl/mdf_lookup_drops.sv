// ============================================================================
// mdf_lookup_drops.sv
// Saturating drop counters, one per reason
// ============================================================================

module mdf_lookup_drops
  import mdf_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Cycle 8
  input  logic [DROP_REASONS-1:0] drop,
  input  logic        config_access,
  input  logic        config_write,
  input  logic [2:0]  config_row,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic [31:0] counter [DROP_REASONS];

  for (genvar r = 0; r < DROP_REASONS; r++) begin : g_counter
    logic        count;
    logic        clear;
    logic        counter_clk;
    logic [31:0] value;

    assign count = drop[r];
    assign clear = config_access & config_write & (config_row == 3'(r));

    mdf_clock_gate u_gate (
      .clk       (clk),
      .enable    ((count & ~&value) | clear | reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset | clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[r] = value;
  end

  // Counter read
  assign read_valid = config_access & ~config_write;

  always_comb begin
    read_data = '0;
    for (int r = 0; r < DROP_REASONS; r++) begin
      if (read_valid & (config_row == 3'(r))) begin
        read_data = counter[r];
      end
    end
  end

endmodule
