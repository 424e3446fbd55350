// Vectoring CORDIC giving the angle of a window sum.
module svr_cordic_vector (
  input clk,
  input scan_en,
  input [6:0] enable,         // load of each stage, pre-rotation first
  // The four low bits of each part are shifted out ahead of the first step.
  /* verilator lint_off UNUSEDSIGNAL */
  input [35:0] window_sum,    // Wr low, Wi high
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0] theta
);

  localparam logic [15:0] ALPHA [10] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  logic [6:0] stage_clock;

  for (genvar s = 0; s < 7; s++) begin : g_gate
    svr_clock_gate u_gate (.clk(clk), .enable(enable[s]), .scan_en(scan_en), .gated_clk(stage_clock[s]));
  end

  // STAGE VALUES
  // Stage s holds x and y ahead of step 2s. The widths are the exact ranges over every window
  // sum: x never leaves [0, 19078], and |y| shrinks with the steps. Only the turns are kept
  // instead of an angle, which is summed once they are all known.
  localparam int Y_BITS [5] = '{15, 14, 12, 11, 9};
  localparam int X_LOW [5] = '{0, 0, 0, 0, 8};  // step 8 reads x >>> 8 alone

  logic signed [15:0] x_word [5];
  logic signed [15:0] y_word [5];
  logic [10:0] turn_word [6];         // half turn in bit 0, then y >= 0 ahead of each step

  // PRE-ROTATION
  logic signed [13:0] x_short, y_short;
  logic [13:0] x_first_q;
  logic signed [14:0] y_first_q;
  logic half_turn_q;

  assign x_short = window_sum[17:4];
  assign y_short = window_sum[35:22];

  always_ff @(posedge stage_clock[0]) begin
    half_turn_q <= !x_short[13];
    if (x_short[13]) begin
      x_first_q <= 14'(-15'(x_short));
      y_first_q <= -15'(y_short);
    end else begin
      x_first_q <= 14'(x_short);
      y_first_q <= 15'(y_short);
    end
  end

  assign x_word[0] = 16'(x_first_q);
  assign y_word[0] = 16'(y_first_q);
  assign turn_word[0] = 11'(half_turn_q);

  // STEP PAIRS
  for (genvar s = 1; s < 5; s++) begin : g_stage
    logic signed [15:0] x, y;
    logic [2*s:0] turn;

    always_comb begin
      x = x_word[s-1];
      y = y_word[s-1];
      turn = (2*s+1)'(turn_word[s-1]);
      for (int step = 2 * s - 2; step < 2 * s; step++) begin
        turn[step+1] = (y >= 0);
        if (y >= 0) begin
          {x, y} = {x + (y >>> step), y - (x >>> step)};
        end else begin
          {x, y} = {x - (y >>> step), y + (x >>> step)};
        end
      end
    end

    logic [14:X_LOW[s]] x_q;
    logic signed [Y_BITS[s]-1:0] y_q;
    logic [2*s:0] turn_q;

    always_ff @(posedge stage_clock[s]) begin
      x_q <= x[14:X_LOW[s]];
      y_q <= y[Y_BITS[s]-1:0];
      turn_q <= turn;
    end

    assign x_word[s] = 16'(x_q) << X_LOW[s];
    assign y_word[s] = 16'(y_q);
    assign turn_word[s] = 11'(turn_q);
  end

  // LAST TWO STEPS
  // Step 8 is needed only for the sign of y ahead of step 9, and step 9 only for its turn.
  logic signed [15:0] y_last;
  logic [10:0] turn_last_q;

  assign y_last = (y_word[4] >= 0) ? y_word[4] - (x_word[4] >>> 8) : y_word[4] + (x_word[4] >>> 8);

  always_ff @(posedge stage_clock[5]) begin
    turn_last_q <= {y_last >= 0, y_word[4] >= 0, turn_word[4][8:0]};
  end

  // ANGLE
  // The rounding constant of theta4 is added at the start, which is the same modulo 2^16.
  logic [15:0] angle;
  logic [8:0] theta_q;

  always_comb begin
    angle = {turn_last_q[0], 15'd64};
    for (int step = 0; step < 10; step++) begin
      if (turn_last_q[step+1]) begin
        angle = angle + ALPHA[step];
      end else begin
        angle = angle - ALPHA[step];
      end
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    theta_q <= angle[15:7];
  end

  assign theta = theta_q;

endmodule
