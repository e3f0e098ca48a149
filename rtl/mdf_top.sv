// ============================================================================
// mdf_top.sv
// BonettePass-MDF top level
// ============================================================================

module mdf_top
  import mdf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [DESC_WIDTH-1:0]   desc_data,
  output logic                    resp_valid,
  input  logic                    resp_ready,
  output logic [DATA_WIDTH-1:0]   resp_data,
  output logic [3:0]              copy_valid,
  output logic [4*COPY_WIDTH-1:0] copy_data,
  input  logic [3:0]              copy_credit,
  output logic [3:0]              copy_link_up,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]             scan_out
);

  logic                    port_rst_n;
  logic                    partition_rst_n;
  logic                    local_rst_n;
  logic                    init_done_all;

  logic                    head_valid;
  logic [REQ_WIDTH-1:0]    head_word;
  logic                    head_pop;

  logic                    req_valid;
  logic [REQ_WIDTH-1:0]    req_data;
  logic                    res_valid;
  logic [SLOT_WIDTH-1:0]   res_data;
  logic [3:0]              slot_valid;
  logic [SLOT_WIDTH-1:0]   slot_data [4];

  logic [4:0]              rd_valid;
  logic [5*DATA_WIDTH-1:0] rd_data;
  logic [4:0]              init_done;
  logic [7:0]              queue_free;
  logic [4:0]              init_done_q;
  logic [7:0]              queue_free_q;

  logic                    collect_valid;
  logic [DATA_WIDTH-1:0]   collect_data;
  logic                    answer_valid;
  logic [DATA_WIDTH-1:0]   answer_data;
  logic                    response_done;

  // Tied low until the top's own chains are stitched after synthesis.
  assign scan_out[7:0] = 8'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  mdf_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .partition_rst_n (partition_rst_n),
    .local_rst_n     (local_rst_n)
  );

  // --------------------------------------------------------------------------
  // West strip
  // --------------------------------------------------------------------------
  mdf_top_intake u_intake (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .init_done_all (init_done_all),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_word     (head_word)
  );

  mdf_top_issue u_issue (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_pop      (head_pop),
    .queue_free    (queue_free_q),
    .init_done     (init_done_q),
    .response_done (response_done),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .req_valid     (req_valid),
    .req_data      (req_data)
  );

  mdf_top_response u_response (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .collect_valid (collect_valid),
    .collect_data  (collect_data),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .response_done (response_done)
  );

  // --------------------------------------------------------------------------
  // Lookup partition
  // --------------------------------------------------------------------------
  mdf_lookup u_lookup (
    .clk       (clk),
    .rst_n     (partition_rst_n),
    .req_valid (req_valid),
    .req_data  (req_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .rd_valid  (rd_valid[0]),
    .rd_data   (rd_data[DATA_WIDTH-1:0]),
    .init_done (init_done[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8])
  );

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------
  mdf_top_return u_return (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .queue_free   (queue_free),
    .init_done    (init_done),
    .queue_free_q (queue_free_q),
    .init_done_q  (init_done_q)
  );

  assign init_done_all = &init_done_q;

  mdf_top_collect u_collect (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .collect_valid (collect_valid),
    .collect_data  (collect_data)
  );

  // --------------------------------------------------------------------------
  // Stations and slices
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_station
    mdf_top_station u_station (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .scan_en    (scan_en),
      .res_valid  (res_valid),
      .res_data   (res_data),
      .slot_valid (slot_valid[k]),
      .slot_data  (slot_data[k])
    );
  end

  mdf_slice u_slice0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slice_id     (2'd0),
    .slot_valid   (slot_valid[0]),
    .slot_data    (slot_data[0]),
    .copy_valid   (copy_valid[0]),
    .copy_data    (copy_data[COPY_WIDTH*0 +: COPY_WIDTH]),
    .copy_credit  (copy_credit[0]),
    .copy_link_up (copy_link_up[0]),
    .queue_free   (queue_free[1:0]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[DATA_WIDTH*1 +: DATA_WIDTH]),
    .init_done    (init_done[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  mdf_slice u_slice1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slice_id     (2'd1),
    .slot_valid   (slot_valid[1]),
    .slot_data    (slot_data[1]),
    .copy_valid   (copy_valid[1]),
    .copy_data    (copy_data[COPY_WIDTH*1 +: COPY_WIDTH]),
    .copy_credit  (copy_credit[1]),
    .copy_link_up (copy_link_up[1]),
    .queue_free   (queue_free[3:2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[DATA_WIDTH*2 +: DATA_WIDTH]),
    .init_done    (init_done[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  mdf_slice u_slice2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slice_id     (2'd2),
    .slot_valid   (slot_valid[2]),
    .slot_data    (slot_data[2]),
    .copy_valid   (copy_valid[2]),
    .copy_data    (copy_data[COPY_WIDTH*2 +: COPY_WIDTH]),
    .copy_credit  (copy_credit[2]),
    .copy_link_up (copy_link_up[2]),
    .queue_free   (queue_free[5:4]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[DATA_WIDTH*3 +: DATA_WIDTH]),
    .init_done    (init_done[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  mdf_slice u_slice3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slice_id     (2'd3),
    .slot_valid   (slot_valid[3]),
    .slot_data    (slot_data[3]),
    .copy_valid   (copy_valid[3]),
    .copy_data    (copy_data[COPY_WIDTH*3 +: COPY_WIDTH]),
    .copy_credit  (copy_credit[3]),
    .copy_link_up (copy_link_up[3]),
    .queue_free   (queue_free[7:6]),
    .rd_valid     (rd_valid[4]),
    .rd_data      (rd_data[DATA_WIDTH*4 +: DATA_WIDTH]),
    .init_done    (init_done[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

endmodule
