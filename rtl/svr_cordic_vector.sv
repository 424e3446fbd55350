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
  // Stage s ends after step LAST[s]. The widths are the ranges over every window sum: x never
  // leaves [0, 19078], and |y| shrinks with the steps. The angle of each stage adds the turns
  // that are known when the stage starts, so the turn of a second step waits a stage.
  localparam int LAST [6] = '{0, 1, 2, 4, 6, 7};
  localparam int Y_BITS [6] = '{15, 14, 15, 13, 11, 9};
  localparam int X_LOW [6] = '{0, 0, 0, 0, 0, 8};    // step 8 reads x >>> 8 alone

  logic [14:0] x_word [6];
  logic signed [15:0] y_word [6];
  logic [15:0] angle_word [6];
  logic late_turn_word [6];           // y >= 0 ahead of a second step

  // PRE-ROTATION AND FIRST STEP
  // x = |xr| + |yr|, and y = |yr| - |xr| when the pre-rotated y is not negative, else
  // |xr| - |yr|. Each is one sum with inverted operands and the carries as a constant.
  logic signed [15:0] x_short, y_short;
  logic x_negative, y_negative, y_zero, turn_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] x_first, y_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] x_first_q;
  logic signed [14:0] y_first_q;
  logic [15:0] angle_first_q;

  assign x_short = 16'($signed(window_sum[17:4]));
  assign y_short = 16'($signed(window_sum[35:22]));
  assign x_negative = x_short[15];
  assign y_negative = y_short[15];
  assign y_zero = (y_short == 16'sd0);
  assign turn_first = x_negative ? (y_negative | y_zero) : !y_negative;

  always_comb begin
    x_first = (x_short ^ {16{x_negative}}) + (y_short ^ {16{y_negative}})
      + 16'(x_negative) + 16'(y_negative);
    if (turn_first) begin
      y_first = (y_short ^ {16{y_negative}}) + (x_short ^ {16{!x_negative}})
        + 16'(y_negative) + 16'(!x_negative);
    end else begin
      y_first = (x_short ^ {16{x_negative}}) + (y_short ^ {16{!y_negative}})
        + 16'(x_negative) + 16'(!y_negative);
    end
  end

  // The rounding constant of theta4 is added at the start, which is the same modulo 2^16.
  always_ff @(posedge stage_clock[0]) begin
    x_first_q <= x_first[14:0];
    y_first_q <= y_first[14:0];
    angle_first_q <= {!x_negative, 15'd64} + (turn_first ? ALPHA[0] : -ALPHA[0]);
  end

  assign x_word[0] = x_first_q;
  assign y_word[0] = 16'(y_first_q);
  assign angle_word[0] = angle_first_q;
  assign late_turn_word[0] = 1'b0;

  // STEPS
  for (genvar s = 1; s < 6; s++) begin : g_stage
    logic signed [15:0] x, y;
    logic [15:0] angle;
    logic late_turn;

    always_comb begin
      x = 16'(x_word[s-1]);
      y = y_word[s-1];
      angle = angle_word[s-1];
      late_turn = 1'b0;
      if (LAST[s-2 < 0 ? 0 : s-2] + 1 < LAST[s-1]) begin
        angle = late_turn_word[s-1] ? angle + ALPHA[LAST[s-1]] : angle - ALPHA[LAST[s-1]];
      end
      for (int step = LAST[s-1] + 1; step <= LAST[s]; step++) begin
        if (step == LAST[s-1] + 1) begin
          angle = (y >= 0) ? angle + ALPHA[step] : angle - ALPHA[step];
        end else begin
          late_turn = (y >= 0);
        end
        if (y >= 0) begin
          {x, y} = {x + (y >>> step), y - (x >>> step)};
        end else begin
          {x, y} = {x - (y >>> step), y + (x >>> step)};
        end
      end
    end

    logic [14:X_LOW[s]] x_q;
    logic signed [Y_BITS[s]-1:0] y_q;
    logic [15:0] angle_q;
    logic late_turn_q;

    always_ff @(posedge stage_clock[s]) begin
      x_q <= x[14:X_LOW[s]];
      y_q <= y[Y_BITS[s]-1:0];
      angle_q <= angle;
      late_turn_q <= late_turn;
    end

    assign x_word[s] = 15'(x_q) << X_LOW[s];
    assign y_word[s] = 16'(y_q);
    assign angle_word[s] = angle_q;
    assign late_turn_word[s] = late_turn_q;
  end

  // LAST TWO STEPS AND ANGLE
  // Step 8 is needed only for the sign of y ahead of step 9, and step 9 only for its turn.
  // Both sums for the turn of step 9 are formed while that sign settles.
  logic signed [15:0] y_last;
  logic [15:0] angle_base;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] angle_up, angle_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] theta_q;

  assign y_last = (y_word[5] >= 0) ? y_word[5] - 16'(x_word[5][14:8]) : y_word[5] + 16'(x_word[5][14:8]);
  assign angle_base = (y_word[5] >= 0) ? angle_word[5] + ALPHA[8] : angle_word[5] - ALPHA[8];
  assign angle_up = angle_base + ALPHA[9];
  assign angle_down = angle_base - ALPHA[9];

  always_ff @(posedge stage_clock[6]) begin
    theta_q <= (y_last >= 0) ? angle_up[15:7] : angle_down[15:7];
  end

  assign theta = theta_q;

endmodule
