// ============================================================================
// mdf_scan_tb.sv
// Scan shift testbench for one level's netlist
// ============================================================================

`timescale 1ns/1ps

module mdf_scan_tb;

  localparam real PERIOD      = 10.0;
  localparam int  MAX_CHAINS  = 48;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  MARGIN      = 64;

  // --------------------------------------------------------------------------
  // Level under test
  // --------------------------------------------------------------------------
  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

`ifdef LEVEL_MDF_SLICE
  localparam int CHAINS = 8;

  mdf_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .slice_id     (2'd0),
    .slot_valid   (1'b0),
    .slot_data    (92'd0),
    .copy_valid   (),
    .copy_data    (),
    .copy_credit  (1'b0),
    .copy_link_up (),
    .queue_free   (),
    .rd_valid     (),
    .rd_data      (),
    .init_done    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );
  assign scan_out[MAX_CHAINS-1:8] = '0;
`elsif LEVEL_MDF_LOOKUP
  localparam int CHAINS = 8;

  mdf_lookup dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .req_valid (1'b0),
    .req_data  (185'd0),
    .res_valid (),
    .res_data  (),
    .rd_valid  (),
    .rd_data   (),
    .init_done (),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0])
  );
  assign scan_out[MAX_CHAINS-1:8] = '0;
`else
  localparam int CHAINS = 48;

  mdf_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .desc_valid   (1'b0),
    .desc_ready   (),
    .desc_data    (256'd0),
    .resp_valid   (),
    .resp_ready   (1'b0),
    .resp_data    (),
    .copy_valid   (),
    .copy_data    (),
    .copy_credit  (4'd0),
    .copy_link_up (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------
  // One word a chain from the netlist trace: latency in bits 31:1, inversion
  // in bit 0.
  logic [31:0] expected [MAX_CHAINS];
  int          latency  [MAX_CHAINS];
  logic        inverted [MAX_CHAINS];
  int          longest;
  int          cycles;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Alternating bits, then a walking one, then a 16-bit LFSR seeded by chain.
  // The LFSR part is longer than every chain, so a latency off by one fails.
  logic        pattern [MAX_CHAINS][MAX_CYCLES];
  logic [15:0] lfsr;

  task automatic build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ 16'(c * 16'h9E37);
      for (int n = 0; n < cycles; n++) begin
        if (n < 64) begin
          pattern[c][n] = 1'((n + c) % 2);
        end else if (n < 64 + 16 * 8) begin
          pattern[c][n] = ((n - 64) % 16) == (c % 16);
        end else begin
          pattern[c][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int    errors   [MAX_CHAINS];
  int    first    [MAX_CHAINS];
  int    compared [MAX_CHAINS];
  logic  want;
  logic  got;
  int    failed;
  string verdict;
  string expect_file;

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("FAIL scan-sim: no +expect file given");
      $finish;
    end
    for (int c = 0; c < MAX_CHAINS; c++)
      expected[c] = 'x;
    $readmemh(expect_file, expected, 0, CHAINS - 1);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected[c])) begin
        $display("FAIL scan-sim: chain %0d missing from %s", c, expect_file);
        $finish;
      end
      latency[c]  = expected[c][31:1];
      inverted[c] = expected[c][0];
      if (latency[c] > longest)
        longest = latency[c];
      errors[c]   = 0;
      first[c]    = -1;
      compared[c] = 0;
    end
    cycles = 2 * longest + 64 + 16 * 8 + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan-sim: chains of %0d need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    build_patterns();

    // Inputs change a quarter period after the rising edge, and outputs are
    // sampled a tenth of a period before the next one.
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][n];
      #(PERIOD * 0.65);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < latency[c])
          continue;
        want = pattern[c][n - latency[c]] ^ inverted[c];
        got  = scan_out[c];
        compared[c]++;
        if (got !== want) begin
          if (first[c] < 0)
            first[c] = n;
          errors[c]++;
        end
      end
    end

    // Report by chain
    failed = 0;
    $display("%-6s %8s %9s %8s %9s %7s  %s", "chain", "latency", "inverted", "shifted", "compared", "errors", "result");
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || compared[c] == 0)
        failed++;
      verdict = "pass";
      if (errors[c] != 0 || compared[c] == 0)
        verdict = $sformatf("fail from cycle %0d", first[c]);
      $display("%-6d %8d %9d %8d %9d %7d  %s", c, latency[c], inverted[c], cycles, compared[c], errors[c], verdict);
    end
    if (failed != 0)
      $display("FAIL scan-sim: %0d of %0d chains give back a wrong or unknown bit", failed, CHAINS);
    else
      $display("PASS scan-sim: %0d chains", CHAINS);
    $finish;
  end

endmodule
