// Quaternion tracker of the polarization loop, with its lane sums and coefficient broadcast.
module svr_tracker #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  // No clock gates here, because every register belongs to the rotation loop.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [21*LANES-1:0]   c2,
  input  logic [21*LANES-1:0]   c3,
  input  logic [11*LANES-1:0]   flip_term,
  input  logic                  track_en,
  input  logic                  flip_en,
  input  logic [3:0]            gain_shift,
  output logic [108*LANES-1:0]  coef,
  output logic [63:0]           quaternion,
  output logic                  flip_event
);

  // LOOP SCHEDULE
  // The front counts from its input register to c2, plus the lane coefficient register.
  localparam int FRONT_CYCLES = 7;
  localparam int LANE_REGISTER_CYCLES = 1;
  localparam int LANE_SUM_CYCLES = 3;
  localparam int GAIN_CYCLES = 1;
  localparam int INCREMENT_CYCLES = 2;
  localparam int ACCUMULATOR_CYCLES = 1;
  localparam int MATRIX_CYCLES = 3;
  localparam int BROADCAST_CYCLES = 2;
  localparam int LOOP_CYCLES = FRONT_CYCLES + LANE_SUM_CYCLES + GAIN_CYCLES + INCREMENT_CYCLES
                             + ACCUMULATOR_CYCLES + MATRIX_CYCLES + BROADCAST_CYCLES
                             + LANE_REGISTER_CYCLES;
  localparam int LOOP_LIMIT = 24;
  localparam int SUMS_TO_INCREMENT = LANE_SUM_CYCLES + GAIN_CYCLES + INCREMENT_CYCLES;

  // The false-lock terms arrive at n+4 and their lane total two cycles later, one cycle ahead
  // of the correlation sums, so that the flip decision can be registered before the flip cycle.
  localparam int FLIP_TERM_ARRIVAL = 4;
  localparam int TERM_SUM_CYCLES = 2;
  localparam logic [7:0] TOTAL_TERM_DELAY = 8'(FLIP_TERM_ARRIVAL + TERM_SUM_CYCLES);
  localparam logic [7:0] FLIP_COUNT_START = 8'd32;

  // SIZES
  // A lane group is a pair of neighbours. Pairs divide every even lane count, and a group
  // register placed between its two lanes reaches both coefficient registers within one stripe.
  localparam int GROUP_LANES = 2;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int SOUTH_GROUPS = (GROUPS + 1) / 2;
  localparam int SUM_WIDTH = 21 + $clog2(LANES);
  localparam int TERM_WIDTH = 11 + $clog2(LANES);

  localparam logic [107:0] IDENTITY = {12'sd1024, 36'd0, 12'sd1024, 36'd0, 12'sd1024};
  localparam logic signed [23:0] ACCUMULATOR_ONE = 24'sd4194304;     // 2^22
  localparam logic signed [11:0] SHORT_ONE = 12'sd1024;              // 2^10
  localparam logic signed [33:0] SUM_ONE = 34'sd268435456;

  // SETTINGS
  // The settings are registered once on arrival, so that their long wires from the register
  // port end at a flop and not in the gain or the accumulator select.
  logic       track_en_q;
  logic [3:0] gain_shift_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_en_q <= 1'b1;
      gain_shift_q <= 4'd6;
    end else begin
      track_en_q <= track_en;
      gain_shift_q <= gain_shift;
    end
  end

  // LANE SUMS
  logic signed [SUM_WIDTH-1:0]  group_c2 [GROUPS];
  logic signed [SUM_WIDTH-1:0]  group_c3 [GROUPS];
  logic signed [TERM_WIDTH-1:0] group_term [GROUPS];
  logic signed [SUM_WIDTH-1:0]  group_c2_q [GROUPS];
  logic signed [SUM_WIDTH-1:0]  group_c3_q [GROUPS];
  logic signed [TERM_WIDTH-1:0] group_term_q [GROUPS];
  logic signed [SUM_WIDTH-1:0]  half_c2 [2];
  logic signed [SUM_WIDTH-1:0]  half_c3 [2];
  logic signed [SUM_WIDTH-1:0]  half_c2_q [2];
  logic signed [SUM_WIDTH-1:0]  half_c3_q [2];
  logic signed [SUM_WIDTH-1:0]  total_c2_q;
  logic signed [SUM_WIDTH-1:0]  negated_c3_q;   // -C3, ready for a
  logic signed [TERM_WIDTH-1:0] total_term;
  logic signed [TERM_WIDTH-1:0] total_term_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_c2[g] = '0;
      group_c3[g] = '0;
      group_term[g] = '0;
      for (int k = GROUP_LANES * g; k < GROUP_LANES * (g + 1); k++) begin
        group_c2[g] = group_c2[g] + SUM_WIDTH'($signed(c2[21*k +: 21]));
        group_c3[g] = group_c3[g] + SUM_WIDTH'($signed(c3[21*k +: 21]));
        group_term[g] = group_term[g] + TERM_WIDTH'($signed(flip_term[11*k +: 11]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_c2_q <= '{default: '0};
      group_c3_q <= '{default: '0};
      group_term_q <= '{default: '0};
    end else begin
      group_c2_q <= group_c2;
      group_c3_q <= group_c3;
      group_term_q <= group_term;
    end
  end

  always_comb begin
    half_c2 = '{default: '0};
    half_c3 = '{default: '0};
    total_term = '0;
    for (int g = 0; g < GROUPS; g++) begin
      half_c2[g / SOUTH_GROUPS] = half_c2[g / SOUTH_GROUPS] + group_c2_q[g];
      half_c3[g / SOUTH_GROUPS] = half_c3[g / SOUTH_GROUPS] + group_c3_q[g];
      total_term = total_term + group_term_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_c2_q <= '{default: '0};
      half_c3_q <= '{default: '0};
      total_c2_q <= '0;
      negated_c3_q <= '0;
      total_term_q <= '0;
    end else begin
      half_c2_q <= half_c2;
      half_c3_q <= half_c3;
      total_c2_q <= half_c2_q[0] + half_c2_q[1];
      negated_c3_q <= -(half_c3_q[0] + half_c3_q[1]);
      total_term_q <= total_term;
    end
  end

  // GAIN
  // rnd(x, G) is formed as ((2x >>> G) + 1) >>> 1, which puts the shifter ahead of the adder.
  logic signed [SUM_WIDTH:0] shifted_a;
  logic signed [SUM_WIDTH:0] shifted_b;
  logic signed [SUM_WIDTH:0] rounded_a;
  logic signed [SUM_WIDTH:0] rounded_b;
  logic signed [15:0]        gain_a_q [2];   // copies for w, x and for y, z
  logic signed [15:0]        gain_b_q [2];

  always_comb begin
    shifted_a = $signed({negated_c3_q, 1'b0}) >>> gain_shift_q;
    shifted_b = $signed({total_c2_q, 1'b0}) >>> gain_shift_q;
    rounded_a = (shifted_a + (SUM_WIDTH+1)'(1)) >>> 1;
    rounded_b = (shifted_b + (SUM_WIDTH+1)'(1)) >>> 1;
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (rst || !track_en_q) begin
        gain_a_q[copy] <= '0;
        gain_b_q[copy] <= '0;
      end else begin
        gain_a_q[copy] <= saturate16(rounded_a);
        gain_b_q[copy] <= saturate16(rounded_b);
      end
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [SUM_WIDTH:0] value);
    if (value > (SUM_WIDTH+1)'(32767)) begin
      return 16'sd32767;
    end else if (value < -(SUM_WIDTH+1)'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // ACCUMULATOR
  // The working and short copies are slices of the accumulator register, so that the only path
  // into it is the add, the saturation and the flip select.
  logic signed [23:0] accumulator_q [4];   // qa, w x y z
  logic signed [25:0] accumulator_sum [4];
  logic signed [23:0] accumulator_next [4];
  logic signed [15:0] working [4];         // q16
  logic signed [11:0] short_working [4];   // q12
  logic signed [18:0] increment_q [4];
  logic signed [15:0] correction_q [4];
  logic [3:0]         flip_q;              // one copy per component

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      working[i] = accumulator_q[i][23:8];
      short_working[i] = accumulator_q[i][23:12];
      accumulator_sum[i] = 26'(accumulator_q[i]) + 26'(increment_q[i]) + 26'(correction_q[i]);
    end
  end

  // The flip maps (w, x, y, z) to (-y, z, w, -x). A negated -2^23 saturates to 2^23 - 1.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      accumulator_next[i] = saturate24(accumulator_sum[i]);
    end
    if (flip_q[0]) begin
      accumulator_next[0] = saturate24(-26'(accumulator_q[2]));
    end
    if (flip_q[1]) begin
      accumulator_next[1] = accumulator_q[3];
    end
    if (flip_q[2]) begin
      accumulator_next[2] = accumulator_q[0];
    end
    if (flip_q[3]) begin
      accumulator_next[3] = saturate24(-26'(accumulator_q[1]));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        accumulator_q[i] <= i == 0 ? ACCUMULATOR_ONE : 24'sd0;
      end else begin
        accumulator_q[i] <= accumulator_next[i];
      end
    end
  end

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  assign quaternion = {working[3], working[2], working[1], working[0]};

  // FALSE-LOCK SUM
  logic [7:0]         block_count_q;   // cycle mod 256
  logic [7:0]         total_block;     // block(n) of the input cycle in total_term_q
  logic signed [21:0] flip_sum_q;      // F
  logic               flip_decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count_q <= '0;
    end else begin
      block_count_q <= block_count_q + 8'd1;
    end
  end

  assign total_block = block_count_q - TOTAL_TERM_DELAY;

  // F is held at zero through the first 32 cycles of a block, which also restarts it.
  always_ff @(posedge clk) begin
    if (rst || total_block < FLIP_COUNT_START) begin
      flip_sum_q <= '0;
    end else begin
      flip_sum_q <= flip_sum_q + 22'(total_term_q);
    end
  end

  // F is complete while the first input cycle of the next block is being added, one cycle before
  // the flip. The settings are taken at the ports here, because their registered copies hold the
  // same values in the flip cycle.
  assign flip_decision = total_block == 8'd0 && flip_sum_q < 22'sd0 && flip_en && track_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_q <= '0;
    end else begin
      flip_q <= {4{flip_decision}};
    end
  end

  assign flip_event = flip_q[0];

  // INCREMENT
  // The short copy is split into its upper six bits and its lower six bits, and each half gives a
  // sum of two products. The halves are joined and rounded in the second cycle.
  localparam int W = 0;
  localparam int X = 1;
  localparam int Y = 2;
  localparam int Z = 3;

  logic signed [6:0]  short_high [4];
  logic signed [6:0]  short_low [4];
  logic signed [15:0] gain_a [4];
  logic signed [15:0] gain_b [4];
  logic signed [23:0] increment_high_q [4];   // sum on q12[11:6]
  logic signed [23:0] increment_low_q [4];    // sum on q12[5:0], with the half LSB of d
  logic signed [28:0] increment_sum [4];      // d before the shift

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      short_high[i] = 7'($signed(short_working[i][11:6]));
      short_low[i] = $signed({1'b0, short_working[i][5:0]});
      gain_a[i] = gain_a_q[i / 2];
      gain_b[i] = gain_b_q[i / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_high_q <= '{default: '0};
      increment_low_q <= '{default: 24'sd512};
    end else begin
      increment_high_q[W] <= -(24'(gain_a[W]) * 24'(short_high[Y]) + 24'(gain_b[W]) * 24'(short_high[Z]));
      increment_high_q[X] <= 24'(gain_a[X]) * 24'(short_high[Z]) - 24'(gain_b[X]) * 24'(short_high[Y]);
      increment_high_q[Y] <= 24'(gain_a[Y]) * 24'(short_high[W]) + 24'(gain_b[Y]) * 24'(short_high[X]);
      increment_high_q[Z] <= 24'(gain_b[Z]) * 24'(short_high[W]) - 24'(gain_a[Z]) * 24'(short_high[X]);
      increment_low_q[W] <= 24'sd512 - (24'(gain_a[W]) * 24'(short_low[Y]) + 24'(gain_b[W]) * 24'(short_low[Z]));
      increment_low_q[X] <= 24'sd512 + 24'(gain_a[X]) * 24'(short_low[Z]) - 24'(gain_b[X]) * 24'(short_low[Y]);
      increment_low_q[Y] <= 24'sd512 + 24'(gain_a[Y]) * 24'(short_low[W]) + 24'(gain_b[Y]) * 24'(short_low[X]);
      increment_low_q[Z] <= 24'sd512 + 24'(gain_b[Z]) * 24'(short_low[W]) - 24'(gain_a[Z]) * 24'(short_low[X]);
    end
  end

  // A full-scale dy reaches 2^17, which takes the nineteenth bit.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      increment_sum[i] = (29'(increment_high_q[i]) <<< 6) + 29'(increment_low_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        increment_q[i] <= '0;
      end else begin
        increment_q[i] <= 19'(increment_sum[i] >>> 10);
      end
    end
  end

  // RENORMALIZATION
  // Like every register of the loop, the squares reset to what the identity gives.
  logic [30:0]        norm_square_q [4];   // squares of q16, up to 2^30
  logic signed [11:0] delayed_q [2][4];    // q12(t-3) on its way to the correction
  logic signed [31:0] square [4];
  logic [32:0]        norm_square;         // n2
  logic signed [33:0] norm_offset;
  logic signed [17:0] norm_error;
  logic signed [17:0] norm_error_q;
  logic signed [29:0] scaled_correction [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square[i] = 32'(working[i]) * 32'(working[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        norm_square_q[i] <= i == 0 ? 31'd268435456 : 31'd0;   // 2^28
        delayed_q[0][i] <= i == 0 ? SHORT_ONE : 12'sd0;
        delayed_q[1][i] <= i == 0 ? SHORT_ONE : 12'sd0;
      end else begin
        norm_square_q[i] <= square[i][30:0];
        delayed_q[0][i] <= short_working[i];
        delayed_q[1][i] <= delayed_q[0][i];
      end
    end
  end

  // err = sat18(rnd(2^28 - n2, 6))
  always_comb begin
    norm_square = '0;
    for (int i = 0; i < 4; i++) begin
      norm_square = norm_square + 33'(norm_square_q[i]);
    end
    norm_offset = (SUM_ONE - $signed({1'b0, norm_square}) + 34'sd32) >>> 6;
    if (norm_offset > 34'sd131071) begin
      norm_error = 18'sd131071;
    end else if (norm_offset < -34'sd131072) begin
      norm_error = -18'sd131072;
    end else begin
      norm_error = norm_offset[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_error_q <= '0;
    end else begin
      norm_error_q <= norm_error;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scaled_correction[i] = (30'(delayed_q[1][i]) * 30'(norm_error_q) + 30'sd8192) >>> 14;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        correction_q[i] <= '0;
      end else begin
        correction_q[i] <= scaled_correction[i][15:0];
      end
    end
  end

  // ROTATION MATRIX
  // Products: xy wz xz wy yz wx
  localparam int FIRST [6] = '{X, W, X, W, Y, W};
  localparam int SECOND [6] = '{Y, Z, Z, Y, Z, X};
  localparam int XY = 0;
  localparam int WZ = 1;
  localparam int XZ = 2;
  localparam int WY = 3;
  localparam int YZ = 4;
  localparam int WX = 5;

  logic [22:0]        short_square_q [4];   // squares of q12, up to 2^22
  logic signed [23:0] cross_q [6];
  logic signed [23:0] short_square [4];
  logic signed [25:0] square_term [4];
  logic signed [25:0] cross_term [6];
  logic signed [25:0] matrix_sum [9];
  logic signed [15:0] matrix_rounded_q [9];   // rnd(expr, 10)
  logic [107:0]       matrix_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      short_square[i] = 24'(short_working[i]) * 24'(short_working[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        short_square_q[i] <= i == 0 ? 23'd1048576 : 23'd0;   // 2^20
      end else begin
        short_square_q[i] <= short_square[i][22:0];
      end
    end
    for (int p = 0; p < 6; p++) begin
      if (rst) begin
        cross_q[p] <= '0;
      end else begin
        cross_q[p] <= 24'(short_working[FIRST[p]]) * 24'(short_working[SECOND[p]]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square_term[i] = $signed(26'(short_square_q[i]));
    end
    for (int p = 0; p < 6; p++) begin
      cross_term[p] = 26'(cross_q[p]);
    end
    matrix_sum[0] = square_term[W] + square_term[X] - square_term[Y] - square_term[Z];
    matrix_sum[1] = 26'sd2 * (cross_term[XY] - cross_term[WZ]);
    matrix_sum[2] = 26'sd2 * (cross_term[XZ] + cross_term[WY]);
    matrix_sum[3] = 26'sd2 * (cross_term[XY] + cross_term[WZ]);
    matrix_sum[4] = square_term[W] - square_term[X] + square_term[Y] - square_term[Z];
    matrix_sum[5] = 26'sd2 * (cross_term[YZ] - cross_term[WX]);
    matrix_sum[6] = 26'sd2 * (cross_term[XZ] - cross_term[WY]);
    matrix_sum[7] = 26'sd2 * (cross_term[YZ] + cross_term[WX]);
    matrix_sum[8] = square_term[W] - square_term[X] - square_term[Y] + square_term[Z];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      if (rst) begin
        matrix_rounded_q[k] <= k % 4 == 0 ? 16'sd1024 : 16'sd0;
      end else begin
        matrix_rounded_q[k] <= 16'((matrix_sum[k] + 26'sd512) >>> 10);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_q <= IDENTITY;
    end else begin
      for (int k = 0; k < 9; k++) begin
        matrix_q[12*k +: 12] <= saturate12(matrix_rounded_q[k]);
      end
    end
  end

  function automatic logic signed [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // BROADCAST
  // One register at mid-height, then one per pair of lanes, placed between the two lanes it drives.
  logic [107:0] middle_q;
  logic [107:0] group_coef_q [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_q <= IDENTITY;
      group_coef_q <= '{default: IDENTITY};
    end else begin
      middle_q <= matrix_q;
      group_coef_q <= '{default: middle_q};
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      coef[108*k +: 108] = group_coef_q[k / GROUP_LANES];
    end
  end

  // SCHEDULE CHECKS
  // The checks stay off until a reset has acted, because a simulation may start the loop registers
  // and rst itself at x or at random values. The flag feeds the checks only, so it is a variable
  // with an initializer, which no random start can set. The checks read its sampled value, since
  // disable iff reads current values and the flag rises on an edge that still samples the state
  // from before the reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  loop_depth: assert property (@(posedge clk) LOOP_CYCLES <= LOOP_LIMIT);

  // Quiet lane sums must give a zero increment exactly SUMS_TO_INCREMENT cycles later.
  increment_schedule: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    $past(c2 == '0 && c3 == '0, SUMS_TO_INCREMENT)
      |-> {increment_q[0], increment_q[1], increment_q[2], increment_q[3]} == '0);

  // After a reset the whole chain holds the identity for a while, which the check allows.
  for (genvar g = 0; g < GROUPS; g++) begin : g_broadcast_check
    broadcast_schedule: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
      group_coef_q[g] == $past(matrix_q, BROADCAST_CYCLES) || group_coef_q[g] == IDENTITY);
  end

endmodule
