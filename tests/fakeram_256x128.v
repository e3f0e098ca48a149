// ============================================================================
// fakeram_256x128.v
// Four-state fakeram_256x128 model with overwriting writes
// ============================================================================

module fakeram_256x128 (
  output reg [127:0]  rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [127:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];
  integer row;

  // An unknown enable, write or address may touch any row, so every row and
  // the read word become unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
