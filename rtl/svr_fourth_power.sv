// Ring-selected fourth power of the recovered field of one lane.
module svr_fourth_power (
  input clk,
  input rst,
  input scan_en,
  input [19:0] field,         // S2' low, S3' high
  input [1:0] ring,
  input valid,
  output [23:0] fourth
);

  // USE FLAGS
  // Ring code 3 never arrives and is treated like the middle ring.
  logic use_now;
  logic [4:1] use_q;

  assign use_now = valid & ~ring[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      use_q <= '0;
    end else begin
      use_q <= {use_q[3:1], use_now};
    end
  end

  logic [3:0] stage_clock;

  svr_clock_gate u_gate_square (.clk(clk), .enable(use_now), .scan_en(scan_en), .gated_clk(stage_clock[0]));
  svr_clock_gate u_gate_scale (.clk(clk), .enable(use_q[1]), .scan_en(scan_en), .gated_clk(stage_clock[1]));
  svr_clock_gate u_gate_select (.clk(clk), .enable(use_q[2]), .scan_en(scan_en), .gated_clk(stage_clock[2]));
  svr_clock_gate u_gate_product (.clk(clk), .enable(use_q[3]), .scan_en(scan_en), .gated_clk(stage_clock[3]));

  // FIRST SQUARE
  // The squares are taken of the field itself, and the inner ring's factor of 9 is applied in
  // the next cycle, so the multipliers stay 10 bits wide. The second factor is split into its
  // low five bits and the rest, and the two halves are added in the next cycle.
  logic signed [9:0] s2, s3;
  logic signed [15:0] difference_low_q;    // s2^2 - s3^2 over the low bits
  logic signed [14:0] difference_high_q;   // the same over the high bits, weight 32
  logic signed [15:0] product_low_q;       // s2 s3
  logic signed [14:0] product_high_q;
  logic inner_q;

  assign s2 = field[9:0];
  assign s3 = field[19:10];

  always_ff @(posedge stage_clock[0]) begin
    difference_low_q <= 16'(s2) * 16'($signed({1'b0, s2[4:0]})) - 16'(s3) * 16'($signed({1'b0, s3[4:0]}));
    difference_high_q <= 15'(s2) * 15'($signed(s2[9:5])) - 15'(s3) * 15'($signed(s3[9:5]));
    product_low_q <= 16'(s2) * 16'($signed({1'b0, s3[4:0]}));
    product_high_q <= 15'(s2) * 15'($signed(s3[9:5]));
    inner_q <= ~ring[1];
  end

  // SCALE AND ROUND
  // rnd(2AB, 8) equals rnd(AB, 7). Saturation to 12 bits waits for the next cycle.
  logic [22:0] inner_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] real_scaled, imag_scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] real_shifted_q;
  logic signed [15:0] imag_shifted_q;

  assign inner_mask = {23{inner_q}};
  assign real_scaled = 23'(difference_low_q) + (23'(difference_high_q) <<< 5)
    + (inner_mask & (23'(difference_low_q) <<< 3)) + (inner_mask & (23'(difference_high_q) <<< 8)) + 23'sd128;
  assign imag_scaled = 23'(product_low_q) + (23'(product_high_q) <<< 5)
    + (inner_mask & (23'(product_low_q) <<< 3)) + (inner_mask & (23'(product_high_q) <<< 8)) + 23'sd64;

  always_ff @(posedge stage_clock[1]) begin
    real_shifted_q <= real_scaled[22:8];
    imag_shifted_q <= imag_scaled[22:7];
  end

  // SATURATE TO 12 BITS
  logic signed [11:0] wr, wi;

  assign wr = saturate12(16'(real_shifted_q));
  assign wi = saturate12(imag_shifted_q);

  // OPERAND SELECTION
  // The second square saturates unless one factor is short. wr^2 - wi^2 = (wr + wi)(wr - wi)
  // is at least 2^16 in magnitude when neither factor fits 9 bits. wr wi is at least 2^14
  // when neither fits 8 bits, which rounds to the saturated value also at -2^14. The short
  // factor then goes to the narrow side of the multiplier.
  logic signed [12:0] w_sum, w_difference;
  logic fits_sum, fits_difference, fits_wr, fits_wi;

  assign w_sum = 13'(wr) + 13'(wi);
  assign w_difference = 13'(wr) - 13'(wi);
  assign fits_sum = (w_sum[12:8] == {5{w_sum[8]}});
  assign fits_difference = (w_difference[12:8] == {5{w_difference[8]}});
  assign fits_wr = (wr[11:7] == {5{wr[7]}});
  assign fits_wi = (wi[11:7] == {5{wi[7]}});

  logic signed [12:0] real_long_q;
  logic signed [8:0] real_short_q;
  logic signed [11:0] imag_long_q;
  logic signed [7:0] imag_short_q;
  logic [1:0] real_clip_q, imag_clip_q;     // saturate, negative

  always_ff @(posedge stage_clock[2]) begin
    if (fits_difference) begin
      real_long_q <= w_sum;
      real_short_q <= w_difference[8:0];
    end else begin
      real_long_q <= w_difference;
      real_short_q <= w_sum[8:0];
    end
    if (fits_wi) begin
      imag_long_q <= wr;
      imag_short_q <= wi[7:0];
    end else begin
      imag_long_q <= wi;
      imag_short_q <= wr[7:0];
    end
    real_clip_q <= {~fits_sum & ~fits_difference, w_sum[12] ^ w_difference[12]};
    imag_clip_q <= {~fits_wr & ~fits_wi, wr[11] ^ wi[11]};
  end

  // SECOND SQUARE
  // rnd(2 wr wi, 5) equals rnd(wr wi, 4). The short factor is split into its low four bits
  // and the rest, and the halves and the rounding constant are added in the next cycle.
  logic signed [17:0] real_low_q, real_high_q;
  logic signed [15:0] imag_low_q, imag_high_q;
  logic [1:0] real_clip_late_q, imag_clip_late_q;

  always_ff @(posedge stage_clock[3]) begin
    real_low_q <= 18'(real_long_q) * 18'($signed({1'b0, real_short_q[3:0]}));
    real_high_q <= 18'(real_long_q) * 18'($signed(real_short_q[8:4]));
    imag_low_q <= 16'(imag_long_q) * 16'($signed({1'b0, imag_short_q[3:0]}));
    imag_high_q <= 16'(imag_long_q) * 16'($signed(imag_short_q[7:4]));
    real_clip_late_q <= real_clip_q;
    imag_clip_late_q <= imag_clip_q;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] real_product;
  logic signed [19:0] imag_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_product = 22'(real_low_q) + (22'(real_high_q) <<< 4) + 22'sd16;
  assign imag_product = 20'(imag_low_q) + (20'(imag_high_q) <<< 4) + 20'sd8;

  // SATURATE TO 11 BITS
  logic signed [10:0] vr_q, vi_q;

  always_ff @(posedge clk) begin
    if (use_q[4] && !rst) begin
      vr_q <= saturate11(real_clip_late_q, real_product[21:5]);
      vi_q <= saturate11(imag_clip_late_q, 17'($signed(imag_product[19:4])));
    end else begin
      vr_q <= '0;
      vi_q <= '0;
    end
  end

  assign fourth = {vi_q[10], vi_q, vr_q[10], vr_q};

  // SATURATION
  function automatic logic signed [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic signed [10:0] saturate11(input logic [1:0] clip, input logic signed [16:0] value);
    if (clip[1]) begin
      return clip[0] ? -11'sd1024 : 11'sd1023;
    end else if (value > 17'sd1023) begin
      return 11'sd1023;
    end else if (value < -17'sd1024) begin
      return -11'sd1024;
    end else begin
      return value[10:0];
    end
  endfunction

endmodule
