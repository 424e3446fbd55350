// Front end of one lane, from the input register to the correlations that feed the tracker.
module svr_lane_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [27:0]  lane_data,
  input  logic         data_valid,   // lane_data holds a symbol in this cycle
  input  logic         in_valid,
  input  logic [107:0] coef,
  input  logic [6:0]   ring_low,
  input  logic [6:0]   ring_high,
  output logic [29:0]  rot,
  output logic [1:0]   ring,
  output logic         valid3,
  output logic [20:0]  c2,
  output logic [20:0]  c3,
  output logic [10:0]  flip_term
);

  // STEP CYCLES
  localparam int DEROTATOR_CYCLES = 3;
  localparam int ERROR_CYCLES = 2;
  localparam int CORRELATION_CYCLES = 2;
  localparam int FLIP_TERM_CYCLES = 1;
  localparam int CORRELATION_LATENCY = DEROTATOR_CYCLES + ERROR_CYCLES + CORRELATION_CYCLES;
  localparam int FLIP_TERM_LATENCY = DEROTATOR_CYCLES + FLIP_TERM_CYCLES;

  localparam logic [107:0] IDENTITY = {12'sd1024, 36'd0, 12'sd1024, 36'd0, 12'sd1024};

  localparam logic [1:0] RING_INNER = 2'd0;
  localparam logic [1:0] RING_MIDDLE = 2'd1;
  localparam logic [1:0] RING_OUTER = 2'd2;

  // INPUT AND COEFFICIENT REGISTERS
  // The input register loads only a valid symbol, so that the derotator and everything after it
  // hold still while the equalizer sends no data. Outputs for invalid cycles are cleared later on.
  logic [27:0]  lane_q;
  logic [107:0] coef_q;
  logic         input_clock;

  svr_clock_gate u_input_gate (.clk(clk), .enable(data_valid), .scan_en(scan_en), .gated_clk(input_clock));

  always_ff @(posedge input_clock) begin
    lane_q <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_q <= IDENTITY;
    end else begin
      coef_q <= coef;
    end
  end

  // VALID PIPELINE
  logic [5:1] valid_q;   // valid_q[k] holds v_I(n) in cycle n+k

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], in_valid};
    end
  end

  assign valid3 = valid_q[3];

  // DEROTATOR
  // Each product is split on the upper four and lower three bits of the Stokes component. The
  // six parts of a row are compressed to two rows, and the carry-propagate add follows with the
  // rounding. Both rows are taken modulo 2^20, which holds every row sum plus the half LSB.
  logic signed [6:0]  stokes [3];
  logic signed [15:0] product_high_q [3][3];   // m * S[6:3]
  logic signed [14:0] product_low_q [3][3];    // m * S[2:0]
  logic [19:0]        row_part [3][6];
  logic [19:0]        row_sum_q [3];
  logic [19:0]        row_carry_q [3];
  logic signed [19:0] row_total [3];
  logic signed [9:0]  rotated_q [3];
  logic signed [11:0] rounded [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      stokes[j] = $signed(lane_q[7*j+7 +: 7]);
    end
  end

  // Each derotator stage loads only for a valid symbol.
  logic [2:0] derotator_clock;

  svr_clock_gate u_product_gate (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(derotator_clock[0]));
  svr_clock_gate u_row_gate (.clk(clk), .enable(valid_q[1]), .scan_en(scan_en), .gated_clk(derotator_clock[1]));
  svr_clock_gate u_rotated_gate (.clk(clk), .enable(valid_q[2]), .scan_en(scan_en), .gated_clk(derotator_clock[2]));

  always_ff @(posedge derotator_clock[0]) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_high_q[i][j] <= 16'($signed(coef_q[36*i+12*j +: 12])) * 16'($signed(stokes[j][6:3]));
        product_low_q[i][j] <= 15'($signed(coef_q[36*i+12*j +: 12])) * 15'($signed({1'b0, stokes[j][2:0]}));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        row_part[i][j] = 20'(product_high_q[i][j]) <<< 3;
        row_part[i][j+3] = 20'(product_low_q[i][j]);
      end
    end
  end

  always_ff @(posedge derotator_clock[1]) begin
    for (int i = 0; i < 3; i++) begin
      {row_carry_q[i], row_sum_q[i]} <= compress_six(row_part[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_total[i] = $signed(row_sum_q[i] + row_carry_q[i] + 20'd128);
      rounded[i] = 12'(row_total[i] >>> 8);
    end
  end

  always_ff @(posedge derotator_clock[2]) begin
    for (int i = 0; i < 3; i++) begin
      if (rounded[i] > 12'sd511) begin
        rotated_q[i] <= 10'sd511;
      end else if (rounded[i] < -12'sd512) begin
        rotated_q[i] <= -10'sd512;
      end else begin
        rotated_q[i] <= rounded[i][9:0];
      end
    end
  end

  // Three levels of carry-save adders, carry row in the upper half of the result.
  function automatic logic [39:0] compress_three(input logic [19:0] a, input logic [19:0] b,
                                                 input logic [19:0] c);
    logic [19:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic [39:0] compress_six(input logic [19:0] part [6]);
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] third;
    first = compress_three(part[0], part[1], part[2]);
    second = compress_three(part[3], part[4], part[5]);
    third = compress_three(first[19:0], first[39:20], second[19:0]);
    return compress_three(third[19:0], third[39:20], second[39:20]);
  endfunction

  assign rot = {rotated_q[2], rotated_q[1], rotated_q[0]};

  // RING DECISION
  logic [6:0]        s0_q [2];
  logic [1:0]        ring_q;
  logic signed [7:0] predicted_q;   // S1p = S0 - 2P

  always_ff @(posedge clk) begin
    s0_q[0] <= lane_q[6:0];
    s0_q[1] <= s0_q[0];
  end

  always_ff @(posedge clk) begin
    if (s0_q[1] <= ring_low) begin
      ring_q <= RING_INNER;
      predicted_q <= $signed({1'b0, s0_q[1]}) - 8'sd6;
    end else if (s0_q[1] > ring_high) begin
      ring_q <= RING_OUTER;
      predicted_q <= $signed({1'b0, s0_q[1]}) - 8'sd58;
    end else begin
      ring_q <= RING_MIDDLE;
      predicted_q <= $signed({1'b0, s0_q[1]}) - 8'sd32;
    end
  end

  assign ring = ring_q;

  // FALSE-LOCK TERM
  logic signed [10:0] flip_term_q;

  always_ff @(posedge clk) begin
    if (rst || !valid_q[3] || predicted_q == 8'sd0) begin
      flip_term_q <= '0;
    end else if (predicted_q < 8'sd0) begin
      flip_term_q <= -11'(rotated_q[0]);
    end else begin
      flip_term_q <= 11'(rotated_q[0]);
    end
  end

  assign flip_term = flip_term_q;

  // ERROR
  logic signed [11:0] difference_q;
  logic signed [10:0] error_q [2];   // copies for c2 and c3
  logic signed [9:0]  s2_q [2];
  logic signed [9:0]  s3_q [2];

  always_ff @(posedge clk) begin
    difference_q <= 12'(rotated_q[0]) - 12'(predicted_q) * 12'sd4;
    s2_q[0] <= rotated_q[1];
    s3_q[0] <= rotated_q[2];
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (difference_q > 12'sd1023) begin
        error_q[copy] <= 11'sd1023;
      end else if (difference_q < -12'sd1024) begin
        error_q[copy] <= -11'sd1024;
      end else begin
        error_q[copy] <= difference_q[10:0];
      end
    end
    s2_q[1] <= s2_q[0];
    s3_q[1] <= s3_q[0];
  end

  // CORRELATION
  // Each product is split on the upper and lower five bits of S2' or S3', and the halves are
  // added in the second cycle. The halves are cleared for an invalid symbol and in reset, which
  // leaves only the add ahead of c2_q and c3_q.
  logic signed [15:0] c2_high_q;   // e * S2'[9:5]
  logic signed [15:0] c2_low_q;    // e * S2'[4:0]
  logic signed [15:0] c3_high_q;
  logic signed [15:0] c3_low_q;
  logic signed [20:0] c2_q;
  logic signed [20:0] c3_q;

  always_ff @(posedge clk) begin
    if (rst || !valid_q[5]) begin
      c2_high_q <= '0;
      c2_low_q <= '0;
      c3_high_q <= '0;
      c3_low_q <= '0;
    end else begin
      c2_high_q <= 16'(error_q[0]) * 16'($signed(s2_q[1][9:5]));
      c2_low_q <= 16'(error_q[0]) * 16'($signed({1'b0, s2_q[1][4:0]}));
      c3_high_q <= 16'(error_q[1]) * 16'($signed(s3_q[1][9:5]));
      c3_low_q <= 16'(error_q[1]) * 16'($signed({1'b0, s3_q[1][4:0]}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_q <= '0;
      c3_q <= '0;
    end else begin
      c2_q <= (21'(c2_high_q) <<< 5) + 21'(c2_low_q);
      c3_q <= (21'(c3_high_q) <<< 5) + 21'(c3_low_q);
    end
  end

  assign c2 = c2_q;
  assign c3 = c3_q;

  // SCHEDULE CHECKS
  // A reset only clears, so each check is written in the direction that a reset cannot break.
  // The checks wait for a first reset, as the tracker's do, so that a random start passes.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  valid_latency: assert property (@(posedge clk) disable iff (rst || !$sampled(reset_seen))
    valid3 |-> $past(in_valid, DEROTATOR_CYCLES));

  correlation_latency: assert property (@(posedge clk) disable iff (rst || !$sampled(reset_seen))
    (c2 != '0 || c3 != '0) |-> $past(in_valid, CORRELATION_LATENCY));

  flip_term_latency: assert property (@(posedge clk) disable iff (rst || !$sampled(reset_seen))
    flip_term != '0 |-> $past(in_valid, FLIP_TERM_LATENCY));

endmodule
