// ============================================================================
// mdf_slice_queue.sv
// Copy queue with head register
// ============================================================================

module mdf_slice_queue
  import mdf_pkg::*;
#(
  parameter int DEPTH       = COPY_QUEUE_DEPTH,
  parameter int ENTRY_WIDTH = 62
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   forward,
  input  logic                   enqueue,
  input  logic                   drop,
  input  logic [SLICE_PORTS-1:0] entry_mask,
  input  logic [ENTRY_WIDTH-1:0] entry_data,
  input  logic                   send,
  input  logic                   last,
  input  logic [SLICE_PORTS-1:0] send_bit,
  output logic                   head_valid,
  output logic [SLICE_PORTS-1:0] head_mask,
  output logic [ENTRY_WIDTH-1:0] head_data,
  output logic [1:0]             queue_free
);

  // The head register is the last of the DEPTH entries, so the store holds
  // one entry fewer.
  localparam int STORE         = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH   = $clog2(STORE + 1);
  localparam int STORE_WIDTH   = SLICE_PORTS + ENTRY_WIDTH;

  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(STORE - 1);

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------
  logic                     advance;
  logic                     take;
  logic                     load;
  logic                     empty;
  logic                     push;
  logic                     pop;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     pointer_clk;

  // The head takes the next entry in the cycle of its last copy, so copies
  // leave back to back.
  assign advance = send & last;
  assign take    = advance | ~head_valid;
  assign empty   = count == '0;
  assign pop     = take & ~empty;
  assign push    = enqueue & ~(take & empty);

  // An idle head clocks only when a slot arrives
  assign load = advance | (~head_valid & forward);

  mdf_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (push | pop | reset),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entry store
  // --------------------------------------------------------------------------
  logic [STORE_WIDTH-1:0] store [STORE];
  logic [STORE_WIDTH-1:0] store_head;

  // Every forwarded slot writes the entry at the write pointer. The pointer
  // moves only on a push, so a bypassed or empty slot leaves no entry behind.
  for (genvar i = 0; i < STORE; i++) begin : store_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [STORE_WIDTH-1:0] entry_q;

    assign entry_write = forward & (write_pointer == i);

    mdf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {entry_mask, entry_data};
    end

    assign store[i] = entry_q;
  end

  assign store_head = store[read_pointer];

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  logic head_mask_clk;
  logic head_data_clk;

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (take)
      head_valid <= ~empty | enqueue;
  end

  mdf_clock_gate u_head_mask_gate (
    .clk       (clk),
    .enable    (load | send),
    .scan_en   (scan_en),
    .gated_clk (head_mask_clk)
  );

  always_ff @(posedge head_mask_clk) begin
    if (take)
      head_mask <= empty ? entry_mask : store_head[STORE_WIDTH-1:ENTRY_WIDTH];
    else
      head_mask <= head_mask & ~send_bit;
  end

  mdf_clock_gate u_head_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    head_data <= empty ? entry_data : store_head[ENTRY_WIDTH-1:0];
  end

  // --------------------------------------------------------------------------
  // Issue credits returned
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      queue_free <= '0;
    else
      queue_free <= {1'b0, advance} + {1'b0, drop};
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Flops start at random values in simulation, so the checks wait for a
  // reset that lasts two cycles. A reset register that merely starts at 1
  // holds for one cycle only. Scan shift loads every register with chain
  // data and leaves the inputs free, so the checks are off while scan_en is
  // high and stay off until the next such reset with scan_en low.
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset & ~scan_en;
    if (scan_en)
      checks_armed <= 1'b0;
    else if (reset & reset_seen)
      checks_armed <= 1'b1;
  end

  store_no_overflow : assert property (@(posedge clk) disable iff (scan_en | reset | ~checks_armed) ~push | pop | (count != COUNT_WIDTH'(STORE)));

  idle_head_empty_store : assert property (@(posedge clk) disable iff (scan_en | reset | ~checks_armed) head_valid | empty);
`endif

endmodule
