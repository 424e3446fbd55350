// One lane of the data path: derotator front and phase estimator.
module svr_lane #(
  parameter int WINDOW_HALF = 2
) (
  input clk,
  input rst,
  input scan_en,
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

  logic [29:0] rot;
  logic [1:0] ring;
  logic valid3;

  svr_lane_front u_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .data_valid(data_valid),
    .in_valid(in_valid),
    .coef(coef),
    .ring_low(ring_low),
    .ring_high(ring_high),
    .rot(rot),
    .ring(ring),
    .valid3(valid3),
    .c2(c2),
    .c3(c3),
    .flip_term(flip_term)
  );

  svr_phase_lane #(
    .WINDOW_HALF(WINDOW_HALF)
  ) u_phase (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rot(rot),
    .ring(ring),
    .valid3(valid3),
    .fourth(fourth),
    .window_sum(window_sum),
    .theta(theta),
    .unwrapped(unwrapped),
    .soft_field(soft_field)
  );

endmodule
