// Behavioural model of the fakeram7_256x32 macro with plain writes, for simulation outside sign-off.

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [31:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [31:0] mem [0:255];

  // The kit's model ORs a write into the old word. Here the word is replaced, and a read
  // returns the word held before the edge, also on a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
