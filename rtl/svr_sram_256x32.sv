// Wrapper of the 256-word by 32-bit single-port SRAM macro.

module svr_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro samples its pins at the rising edge (50 ps setup and hold) and drives read_data
  // 218 ps after that edge (typical view only) with the word held before the edge, also on a write.
  // The word then stays until the next edge with enable high. With enable low the model gives X.
  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
