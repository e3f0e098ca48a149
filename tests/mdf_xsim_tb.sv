// ============================================================================
// mdf_xsim_tb.sv
// Four-state reset testbench of the whole design
// ============================================================================

`timescale 1ns/1ps

module mdf_xsim_tb;

  localparam real PERIOD        = 0.941;
  localparam int  RESET_CYCLES  = 8;
  localparam int  READY_LIMIT   = 300;
  localparam int  DESCRIPTORS   = 40;
  localparam int  TAIL_CYCLES   = 300;
  localparam int  FIRST_CREDITS = 32;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  // Every input is known from time 0, and every register and memory of the
  // design starts unknown.
  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         desc_valid   = 1'b0;
  logic [255:0] desc_data    = '0;
  logic         resp_ready   = 1'b1;
  logic [3:0]   copy_credit  = '0;
  wire          desc_ready;
  wire          resp_valid;
  wire  [63:0]  resp_data;
  wire  [3:0]   copy_valid;
  wire  [511:0] copy_data;
  wire  [3:0]   copy_link_up;
  wire  [47:0]  scan_out;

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
    .scan_en      (1'b0),
    .scan_in      (48'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Failure and verdict
  // --------------------------------------------------------------------------
  task automatic fail(input string reason);
    $display("FAIL xsim: %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  // Checked just after every clock edge from the end of the minimum reset
  // length on. The outputs are registered, so they change only after an edge.
  logic       checking         = 1'b0;
  logic       unknown_at_start = 1'b0;
  wire  [9:0] control          = {desc_ready, resp_valid, copy_valid, copy_link_up};

  always @(clk) begin
    #0.001;
    if (!checking && $isunknown(control))
      unknown_at_start = 1'b1;
    if (checking && $isunknown(control))
      fail($sformatf("control output unknown: desc_ready %b resp_valid %b copy_valid %b copy_link_up %b",
                     desc_ready, resp_valid, copy_valid, copy_link_up));
  end

  // Data that goes with a valid must be known too.
  always @(posedge clk) begin
    if (checking) begin
      if (resp_valid === 1'b1 && $isunknown(resp_data))
        fail($sformatf("resp_data unknown with resp_valid: %h", resp_data));
      for (int k = 0; k < 4; k++)
        if (copy_valid[k] === 1'b1 && $isunknown(copy_data[128*k +: 128]))
          fail($sformatf("copy_data of link %0d unknown with copy_valid", k));
    end
  end

  // --------------------------------------------------------------------------
  // Queue manager
  // --------------------------------------------------------------------------
  // Credits start after copy_link_up is seen high, then one is returned for
  // every copy received. At most FIRST_CREDITS are outstanding on a link.
  logic [3:0] link_seen = '0;
  int         credits_due [4] = '{0, 0, 0, 0};
  int         copies      [4] = '{0, 0, 0, 0};
  int         copies_seen = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (copy_valid[k] === 1'b1) begin
        copies[k]++;
        copies_seen++;
        credits_due[k]++;
      end
      if (copy_link_up[k] === 1'b1 && !link_seen[k]) begin
        link_seen[k] = 1'b1;
        credits_due[k] += FIRST_CREDITS;
      end
    end
  end

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      copy_credit[k] = link_seen[k] && credits_due[k] > 0;
      if (copy_credit[k])
        credits_due[k]--;
    end
  end

`ifdef XSIM_INJECT
  // One control output is forced unknown for one cycle in mid-traffic, and
  // the check above must catch it.
  initial begin
    wait (copies_seen > 0);
    @(negedge clk);
    force dut.copy_valid[2] = 1'bx;
    @(negedge clk);
    release dut.copy_valid[2];
  end
`endif

  // --------------------------------------------------------------------------
  // Descriptors and responses
  // --------------------------------------------------------------------------
  localparam logic [2:0] LOOKUP    = 3'd0;
  localparam logic [2:0] SLICE_1   = 3'd2;
  localparam logic [2:0] SLICE_ALL = 3'd5;
  localparam logic [2:0] TOP       = 3'd6;

  function automatic logic [255:0] config_packet(input logic write, input logic [2:0] target,
                                                 input logic [3:0] code, input logic [11:0] address,
                                                 input logic [63:0] data);
    return {1'b1, 171'd0, write, target, code, address, data};
  endfunction

  function automatic logic [255:0] forward(input logic ingress, input logic [95:0] flow_key,
                                           input logic [15:0] ingress_nickname,
                                           input logic [15:0] egress_nickname,
                                           input logic [5:0] hop_count, input logic [9:0] group,
                                           input logic [8:0] domain, input logic [5:0] arrival_port,
                                           input logic [23:0] buffer);
    return {1'b0, ingress, 71'd0, flow_key, ingress_nickname, egress_nickname, hop_count,
            group, domain, arrival_port, buffer};
  endfunction

  task automatic send(input logic [255:0] word);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data  = word;
    do
      @(posedge clk);
    while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data  = '0;
  endtask

  logic [63:0] responses [$];

  always @(posedge clk)
    if (resp_valid === 1'b1 && resp_ready === 1'b1)
      responses.push_back(resp_data);

  task automatic expect_response(input string what, input logic [63:0] value);
    logic [63:0] data;
    for (int wait_cycles = 0; responses.size() == 0; wait_cycles++) begin
      if (wait_cycles > 200)
        fail($sformatf("no response to the read of %s", what));
      @(posedge clk);
    end
    data = responses.pop_front();
    if (data !== value)
      fail($sformatf("read of %s gave %h, expected %h", what, data, value));
  endtask

  // Response back-pressure in a fixed pattern once traffic starts
  logic traffic = 1'b0;

  always @(negedge clk)
    resp_ready = !traffic || (cycle % 7) != 3;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int reset_release;
  int ready_cycle;
  int expected_copies [4];

  initial begin
    // Reset of the minimum length, released between edges
    repeat (RESET_CYCLES)
      @(posedge clk);
    checking = 1'b1;
    if (!unknown_at_start)
      fail("no control output was unknown before reset acted, so the start state was not unknown");
    @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;

    // Table clear
    while (desc_ready !== 1'b1) begin
      if (cycle - reset_release > READY_LIMIT)
        fail($sformatf("desc_ready still low %0d cycles after reset", READY_LIMIT));
      if (resp_valid !== 1'b0 || copy_valid !== 4'd0)
        fail("resp_valid or copy_valid high before desc_ready");
      @(posedge clk);
    end
    ready_cycle = cycle - reset_release;
    while (copy_link_up !== 4'hF) begin
      if (cycle - reset_release > READY_LIMIT)
        fail($sformatf("copy_link_up %b %0d cycles after reset", copy_link_up, READY_LIMIT));
      @(posedge clk);
    end
    $display("desc_ready high %0d cycles and every copy_link_up high %0d cycles after reset",
             ready_cycle, cycle - reset_release);
    traffic = 1'b1;

    // Tree 0 with root 0x1234, hop count 20 for ingress frames
    send(config_packet(1'b1, LOOKUP, 4'd5, 12'd0, 64'h1_1234));
    send(config_packet(1'b1, LOOKUP, 4'd7, 12'd0, 64'h0042));
    send(config_packet(1'b1, LOOKUP, 4'd8, 12'd0, 64'd20));

    // Every slice: tree 0 on all ports, domain 3 open for tree 0, group 5 on
    // ports 0 to 3 and 8 to 11, and a VLAN and MAC on port 2
    send(config_packet(1'b1, SLICE_ALL, 4'd2, 12'd0, 64'hFFFF));
    send(config_packet(1'b1, SLICE_ALL, 4'd0, 12'd6, 64'hFFFF));
    send(config_packet(1'b1, SLICE_ALL, 4'd0, 12'd7, 64'd0));
    send(config_packet(1'b1, SLICE_ALL, 4'd1, 12'd1, 64'h0F0F_0000));
    send(config_packet(1'b1, SLICE_ALL, 4'd4, 12'd2, 64'h00A));
    send(config_packet(1'b1, SLICE_ALL, 4'd3, 12'd2, 64'h0200_0000_0001));

    // Reads back
    send(config_packet(1'b0, LOOKUP, 4'd5, 12'd0, 64'd0));
    expect_response("tree root 0", 64'h1_1234);
    send(config_packet(1'b0, SLICE_1, 4'd1, 12'd1, 64'd0));
    expect_response("group row 1 of slice 1", 64'h0F0F_0000);
    send(config_packet(1'b0, TOP, 4'd0, 12'd0, 64'd0));
    expect_response("top status", 64'h1F);

    // Ingress frames from port 17, so slice 1 leaves out its port 1
    for (int i = 0; i < DESCRIPTORS; i++) begin
      send(forward(1'b1, {32'(i * 7919), 32'(i), 32'hCAFE_0000 + 32'(i)}, 16'd0, 16'd0, 6'd0,
                   10'd5, 9'd3, 6'd17, 24'(i)));
      if (i % 5 == 4)
        repeat (i % 3)
          @(posedge clk);
    end
    for (int k = 0; k < 4; k++)
      expected_copies[k] = DESCRIPTORS * (k == 1 ? 7 : 8);

    // A transit frame whose ingress nickname is not in the table
    send(forward(1'b0, 96'd0, 16'h7777, 16'h1234, 6'd9, 10'd5, 9'd3, 6'd17, 24'hABCDEF));
    repeat (30)
      @(posedge clk);
    send(config_packet(1'b0, LOOKUP, 4'd9, 12'd2, 64'd0));
    expect_response("nickname miss counter", 64'd1);

    // Quiet tail
    repeat (TAIL_CYCLES)
      @(posedge clk);
    for (int k = 0; k < 4; k++)
      if (copies[k] != expected_copies[k])
        fail($sformatf("link %0d sent %0d copies, expected %0d", k, copies[k], expected_copies[k]));
    $display("%0d copies on links 0 to 3: %0d %0d %0d %0d", copies_seen, copies[0], copies[1],
             copies[2], copies[3]);
    $display("PASS xsim: no control output unknown from cycle %0d to %0d", RESET_CYCLES, cycle);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 5000);
    fail("watchdog");
  end

endmodule
