// ============================================================================
// mdf_top_return.sv
// Spine registers for returned credits and init_done
// ============================================================================

module mdf_top_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] queue_free,
  input  logic [4:0] init_done,
  output logic [7:0] queue_free_q,
  output logic [4:0] init_done_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free_q <= 8'd0;
      init_done_q  <= 5'd0;
    end else begin
      queue_free_q <= queue_free;
      init_done_q  <= init_done;
    end
  end

endmodule
