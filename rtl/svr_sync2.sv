// Two-flop synchronizer for one level from another clock domain.

module svr_sync2 (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;
  logic second_stage;

  // The first stage feeds the second and nothing else
  always_ff @(posedge clk) begin
    first_stage <= level_in;
    second_stage <= first_stage;
  end

  assign level_out = second_stage;

endmodule
