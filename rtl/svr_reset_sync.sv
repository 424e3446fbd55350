// Two-stage synchronizer that turns an active-low reset pin into the active-high reset of a domain.

module svr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Plain flops, because the scan flops of the kit have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  assign rst = second_stage;

endmodule
