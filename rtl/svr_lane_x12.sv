// Hardened lane of the twelve-lane derivative, at the window half-width of twelve lanes.
module svr_lane_x12 (
  input clk,
  input rst,
  input scan_en,
  // The chain segment is stitched into the netlist after the floorplan, so scan_in is unread and scan_out is tied low here.
  /* verilator lint_off UNUSEDSIGNAL */
  input scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output scan_out,
  input [27:0] lane_data,
  input data_valid,
  input in_valid,
  input [107:0] coef,
  input [6:0] ring_low,
  input [6:0] ring_high,
  output [20:0] c2,
  output [20:0] c3,
  output [10:0] flip_term,
  output [23:0] fourth,
  input [35:0] window_sum,
  output [8:0] theta,
  input [10:0] unwrapped,
  output [15:0] soft_field    // I high, Q low
);

  localparam int WINDOW_HALF = 3;   // (36 + LANES - 1) / LANES at twelve lanes

  assign scan_out = 1'b0;

  svr_lane #(
    .WINDOW_HALF(WINDOW_HALF)
  ) u_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .data_valid(data_valid),
    .in_valid(in_valid),
    .coef(coef),
    .ring_low(ring_low),
    .ring_high(ring_high),
    .c2(c2),
    .c3(c3),
    .flip_term(flip_term),
    .fourth(fourth),
    .window_sum(window_sum),
    .theta(theta),
    .unwrapped(unwrapped),
    .soft_field(soft_field)
  );

endmodule
