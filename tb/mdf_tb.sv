// ============================================================================
// mdf_tb.sv
// Top-level testbench of mdf_top
// ============================================================================

`timescale 1ns/1ps

module mdf_tb;

  import mdf_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         resp_valid;
  logic         resp_ready;
  logic [63:0]  resp_data;
  logic [3:0]   copy_valid;
  logic [511:0] copy_data;
  logic [3:0]   copy_credit;
  logic [3:0]   copy_link_up;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  mdf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .resp_valid   (resp_valid),
    .resp_ready   (resp_ready),
    .resp_data    (resp_data),
    .copy_valid   (copy_valid),
    .copy_data    (copy_data),
    .copy_credit  (copy_credit),
    .copy_link_up (copy_link_up),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and bench
  // --------------------------------------------------------------------------

  mdf_bench bench;
  string    test_name;
  int       seed;
  real      period_ns;
  int       period_ps;
  int       high_ps;

  task automatic run_clock();
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  endtask

  // rst_n changes at the bench's phase of the cycle, counted from the rising
  // edge. A phase of one half is the falling edge, where it changes at once.
  task automatic drive_reset(bit level, real phase);
    int delay_ps;
    delay_ps = ($rtoi(phase * period_ps + 0.5) + high_ps) % period_ps;
    if (delay_ps == 0) begin
      rst_n = level;
    end else begin
      fork
        #(delay_ps * 1ps) rst_n = level;
      join_none
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;

    clk         = 1'b0;
    rst_n       = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    resp_ready  = 1'b0;
    copy_credit = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    bench       = new(test_name, seed, period_ns);

    fork
      run_clock();
    join_none
    bench.run();
  end

  always @(posedge clk) begin
    if (bench != null) begin
      bench.check_ready_stable(desc_ready);
      bench.sample_reset(rst_n);
    end
  end

  // Inputs change at the falling edge, half a cycle clear of the sampling edge
  always @(negedge clk) begin
    if (bench != null) begin
      bench.desc_ready   = desc_ready;
      bench.resp_valid   = resp_valid;
      bench.resp_data    = resp_data;
      bench.copy_valid   = copy_valid;
      bench.copy_data    = copy_data;
      bench.copy_link_up = copy_link_up;
      bench.step();
      if (bench.rst_n != rst_n)
        drive_reset(bench.rst_n, bench.reset_phase);
      desc_valid  = bench.desc_valid;
      desc_data   = bench.desc_data;
      resp_ready  = bench.resp_ready;
      copy_credit = bench.copy_credit;
      scan_en     = bench.scan_en;
      scan_in     = bench.scan_in;
      -> bench.cycle_done;
    end
  end

endmodule
