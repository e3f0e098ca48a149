// ============================================================================
// mdf_top_collect.sv
// Read data registers of the five partitions
// ============================================================================

module mdf_top_collect
  import mdf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              rd_valid,
  input  logic [5*DATA_WIDTH-1:0] rd_data,
  output logic                    collect_valid,
  output logic [DATA_WIDTH-1:0]   collect_data
);

  logic [4:0]            rd_valid_q;
  logic [DATA_WIDTH-1:0] rd_masked [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 5'd0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < 5; k++) begin : g_source
    logic                  data_clk;
    logic [DATA_WIDTH-1:0] data_q;

    mdf_clock_gate u_rd_gate (
      .clk       (clk),
      .enable    (rd_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= rd_data[DATA_WIDTH*k +: DATA_WIDTH];
    end

    // A data register holds its last read, and its own valid bit masks it.
    assign rd_masked[k] = {DATA_WIDTH{rd_valid_q[k]}} & data_q;
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  always_comb begin
    collect_data = '0;
    for (int k = 0; k < 5; k++) begin
      collect_data = collect_data | rd_masked[k];
    end
  end

  assign collect_valid = |rd_valid_q;

endmodule
