// ============================================================================
// mdf_top_issue.sv
// Decoder, issue gate and issue register
// ============================================================================

module mdf_top_issue
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [REQ_WIDTH-1:0]  head_word,
  output logic                  head_pop,
  input  logic [7:0]            queue_free,
  input  logic [4:0]            init_done,
  input  logic                  response_done,
  output logic                  answer_valid,
  output logic [DATA_WIDTH-1:0] answer_data,
  output logic                  req_valid,
  output logic [REQ_WIDTH-1:0]  req_data
);

  localparam int CREDIT_WIDTH = 5;
  localparam int FIELD_WIDTH  = CFG_TARGET_MSB - CFG_ADDRESS_LSB + 1;

  localparam logic [CREDIT_WIDTH-1:0] CREDIT_RESET = CREDIT_WIDTH'(COPY_QUEUE_DEPTH);

  logic [3:0][CREDIT_WIDTH-1:0] credit;
  logic [3:0]                   credit_nonzero;
  logic                         credit_ok;
  logic                         credit_change;
  logic                         credit_clk;

  logic                         read_outstanding;
  logic                         wait_valid;
  logic [FIELD_WIDTH-1:0]       wait_fields;
  logic                         wait_clk;

  logic                         head_config;
  logic                         head_write;
  logic [2:0]                   head_target;
  logic                         head_top_only;
  logic                         head_forward;
  logic                         config_go;
  logic                         forward_issue;
  logic                         wait_issue;
  logic                         read_park;
  logic                         read_issue;
  logic                         lookup_issue;
  logic                         req_clk;

  logic [FIELD_WIDTH-1:0]       read_fields;
  logic [2:0]                   read_target;
  logic [3:0]                   read_table;
  logic [11:0]                  read_address;
  logic                         read_top_only;
  logic                         status_hit;
  logic                         credit_hit;
  logic [REQ_WIDTH-1:0]         wait_word;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign head_config   = head_word[REQ_CONFIG];
  assign head_write    = head_word[CFG_WRITE];
  assign head_target   = head_word[CFG_TARGET_MSB:CFG_TARGET_LSB];

  // Packets that no partition owns are answered or dropped here and never issued.
  assign head_top_only = (head_target == TARGET_TOP) | (head_target == TARGET_NONE) | (~head_write & (head_target == TARGET_ALL));

  // --------------------------------------------------------------------------
  // Issue gate
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_nonzero[k] = |credit[k];
    end
  end

  assign credit_ok     = &credit_nonzero;

  // The waiting read goes first, because steady forwarding would otherwise starve it.
  assign wait_issue    = wait_valid & ~read_outstanding;

  assign head_forward  = head_valid & ~head_config;
  assign forward_issue = head_forward & credit_ok & ~wait_issue;

  // A configuration packet behind a waiting read stays in the intake.
  assign config_go     = head_valid & head_config & ~wait_valid;
  assign read_park     = config_go & ~head_write & read_outstanding;
  assign read_issue    = (config_go & ~head_write & ~read_outstanding) | wait_issue;

  assign head_pop      = forward_issue | config_go;
  assign lookup_issue  = forward_issue | (config_go & ~read_park & ~head_top_only) | (wait_issue & ~read_top_only);

  // --------------------------------------------------------------------------
  // Read order state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      wait_valid       <= 1'b0;
    end else begin
      read_outstanding <= read_issue | (read_outstanding & ~response_done);
      wait_valid       <= (wait_valid & ~wait_issue) | read_park;
    end
  end

  mdf_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (read_park),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  // Only target, table and address wait, because a read carries no data.
  always_ff @(posedge wait_clk) begin
    wait_fields <= head_word[CFG_TARGET_MSB:CFG_ADDRESS_LSB];
  end

  // --------------------------------------------------------------------------
  // Issue credits
  // --------------------------------------------------------------------------
  assign credit_change = forward_issue | (|queue_free) | ~rst_n;

  mdf_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_change),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credit[k] <= CREDIT_RESET;
      end else begin
        credit[k] <= credit[k] + CREDIT_WIDTH'(queue_free[2*k +: 2]) - CREDIT_WIDTH'(forward_issue);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------
  assign read_fields   = wait_issue ? wait_fields : head_word[CFG_TARGET_MSB:CFG_ADDRESS_LSB];
  assign read_target   = read_fields[CFG_TARGET_MSB-CFG_ADDRESS_LSB -: 3];
  assign read_table    = read_fields[CFG_TABLE_MSB-CFG_ADDRESS_LSB -: 4];
  assign read_address  = read_fields[CFG_ADDRESS_MSB-CFG_ADDRESS_LSB:0];
  assign read_top_only = (read_target == TARGET_TOP) | (read_target == TARGET_NONE) | (read_target == TARGET_ALL);

  assign status_hit    = (read_target == TARGET_TOP) & (read_table == TOP_STATUS) & (read_address == 12'd0);
  assign credit_hit    = (read_target == TARGET_TOP) & (read_table == TOP_CREDITS) & (read_address[11:2] == 10'd0);

  assign answer_valid  = read_issue & read_top_only;
  assign answer_data   = ({DATA_WIDTH{status_hit}} & DATA_WIDTH'(init_done))
                       | ({DATA_WIDTH{credit_hit}} & DATA_WIDTH'(credit[read_address[1:0]]));

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  assign wait_word = {1'b1, {(REQ_CONFIG-CFG_TARGET_MSB-1){1'b0}}, wait_fields, {CFG_ADDRESS_LSB{1'b0}}};

  mdf_clock_gate u_req_gate (
    .clk       (clk),
    .enable    (lookup_issue),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= lookup_issue;
    end
  end

  always_ff @(posedge req_clk) begin
    req_data <= wait_issue ? wait_word : head_word;
  end

endmodule
