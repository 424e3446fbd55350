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
  // the next cycle, so the multipliers stay 10 bits wide.
  logic signed [9:0] s2, s3;
  logic signed [19:0] difference_q;   // s2^2 - s3^2
  logic signed [19:0] product_q;      // s2 s3
  logic inner_q;

  assign s2 = field[9:0];
  assign s3 = field[19:10];

  always_ff @(posedge stage_clock[0]) begin
    difference_q <= s2 * s2 - s3 * s3;
    product_q <= s2 * s3;
    inner_q <= ~ring[1];
  end

  // SCALE AND ROUND TO 12 BITS
  // rnd(2AB, 8) equals rnd(AB, 7).
  logic signed [22:0] real_scaled, imag_scaled;
  logic signed [15:0] real_shifted, imag_shifted;
  logic signed [11:0] wr_q, wi_q;

  assign real_scaled = 23'(difference_q) + (inner_q ? 23'(difference_q) <<< 3 : 23'sd0) + 23'sd128;
  assign imag_scaled = 23'(product_q) + (inner_q ? 23'(product_q) <<< 3 : 23'sd0) + 23'sd64;
  assign real_shifted = 16'(real_scaled >>> 8);
  assign imag_shifted = 16'(imag_scaled >>> 7);

  always_ff @(posedge stage_clock[1]) begin
    wr_q <= saturate12(real_shifted);
    wi_q <= saturate12(imag_shifted);
  end

  // OPERAND SELECTION
  // The second square saturates unless one factor is short. wr^2 - wi^2 = (wr + wi)(wr - wi)
  // is at least 2^16 in magnitude when neither factor fits 9 bits. wr wi is at least 2^14
  // when neither fits 8 bits, which rounds to the saturated value also at -2^14. The short
  // factor then goes to the narrow side of the multiplier.
  logic signed [12:0] w_sum, w_difference;
  logic fits_sum, fits_difference, fits_wr, fits_wi;

  assign w_sum = 13'(wr_q) + 13'(wi_q);
  assign w_difference = 13'(wr_q) - 13'(wi_q);
  assign fits_sum = (w_sum[12:8] == {5{w_sum[8]}});
  assign fits_difference = (w_difference[12:8] == {5{w_difference[8]}});
  assign fits_wr = (wr_q[11:7] == {5{wr_q[7]}});
  assign fits_wi = (wi_q[11:7] == {5{wi_q[7]}});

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
      imag_long_q <= wr_q;
      imag_short_q <= wi_q[7:0];
    end else begin
      imag_long_q <= wi_q;
      imag_short_q <= wr_q[7:0];
    end
    real_clip_q <= {~fits_sum & ~fits_difference, w_sum[12] ^ w_difference[12]};
    imag_clip_q <= {~fits_wr & ~fits_wi, wr_q[11] ^ wi_q[11]};
  end

  // SECOND SQUARE
  // rnd(2 wr wi, 5) equals rnd(wr wi, 4).
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] real_product;
  logic signed [19:0] imag_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] real_rounded_q;
  logic signed [15:0] imag_rounded_q;
  logic [1:0] real_clip_late_q, imag_clip_late_q;

  assign real_product = 22'(real_long_q) * 22'(real_short_q) + 22'sd16;
  assign imag_product = 20'(imag_long_q) * 20'(imag_short_q) + 20'sd8;

  always_ff @(posedge stage_clock[3]) begin
    real_rounded_q <= real_product[21:5];
    imag_rounded_q <= imag_product[19:4];
    real_clip_late_q <= real_clip_q;
    imag_clip_late_q <= imag_clip_q;
  end

  // SATURATE TO 11 BITS
  logic signed [10:0] vr_q, vi_q;

  always_ff @(posedge clk) begin
    if (use_q[4]) begin
      vr_q <= saturate11(real_clip_late_q, 17'(real_rounded_q));
      vi_q <= saturate11(imag_clip_late_q, 17'(imag_rounded_q));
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
