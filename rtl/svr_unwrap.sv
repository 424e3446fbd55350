// Block unwrapping of the lane angles against a common reference.
module svr_unwrap #(
  parameter int LANES = 12,
  // The unwrapping counts its delays from its own inputs, so M does not enter.
  /* verilator lint_off UNUSEDPARAM */
  parameter int WINDOW_HALF = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input clk,
  input rst,
  input scan_en,
  input [9*LANES-1:0] theta,
  input window_active,
  output [11*LANES-1:0] unwrapped,
  output [10:0] u_first,
  output [10:0] u_last
);

  // WINDOW ACTIVITY
  // active_q[i] holds the flag of window n in cycle n+M+12+i.
  logic [8:1] active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
    end else begin
      active_q <= {active_q[7:1], window_active};
    end
  end

  // ANGLE REGISTER
  logic theta_clock;
  logic [9*LANES-1:0] theta_q;

  svr_clock_gate u_gate_theta (.clk(clk), .enable(active_q[7]), .scan_en(scan_en), .gated_clk(theta_clock));

  always_ff @(posedge theta_clock) begin
    theta_q <= theta;
  end

  // UNWRAPPING
  // The estimate of the last lane is the reference Uref of the next cycle.
  logic [10:0] reference_q;
  logic [10:0] estimate [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_estimate
    logic signed [8:0] delta;

    assign delta = theta_q[9*k +: 9] - reference_q[8:0];
    assign estimate[k] = active_q[8] ? reference_q + 11'(delta) : reference_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_q <= '0;
    end else begin
      reference_q <= estimate[LANES-1];
    end
  end

  logic [11*(LANES-1)-1:0] estimate_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES - 1; k++) begin
      estimate_q[11*k +: 11] <= estimate[k];
    end
  end

  assign unwrapped = {reference_q, estimate_q};

  // FIRST AND LAST LANE DELAY
  // Delayed from n+M+21 to n+M+29 for the frame tracker. Odd stages hold the complement,
  // so that the inverting flops chain without inverters.
  logic [21:0] end_lanes_word [9];

  assign end_lanes_word[0] = {reference_q, estimate_q[10:0]};

  for (genvar i = 1; i <= 8; i++) begin : g_end_lanes
    localparam logic [21:0] POLARITY = (i % 2 == 1) ? '1 : '0;
    logic [21:0] end_lanes_q;

    always_ff @(posedge clk) begin
      end_lanes_q <= end_lanes_word[i-1] ^ POLARITY;
    end

    assign end_lanes_word[i] = end_lanes_q ^ POLARITY;
  end

  assign u_first = end_lanes_word[8][10:0];
  assign u_last = end_lanes_word[8][21:11];

endmodule
