// Slip correction, differential decoding and output registers of the soft fields read from the frame buffer.

module svr_slip_corrector #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [16*LANES-1:0] read_soft,   // n+M+288
  input  logic                read_valid,  // n+M+288
  input  logic                read_slot,   // n+M+288
  input  logic [1:0]          offset,      // n+M+288
  output logic                fec_valid,   // n+M+292
  output logic                fec_sof,
  output logic [16*LANES-1:0] fec_soft,
  output logic [2*LANES-1:0]  fec_bits
);

  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  function automatic logic [15:0] turn(input logic [15:0] field, input logic [1:0] quarters);
    case (quarters)
      2'd0: return field;
      2'd1: return {field[7:0], negate(field[15:8])};
      2'd2: return {negate(field[15:8]), negate(field[7:0])};
      default: return {negate(field[7:0]), field[15:8]};
    endcase
  endfunction

  function automatic logic [1:0] quadrant(input logic in_phase_sign, input logic quadrature_sign);
    return {quadrature_sign, in_phase_sign ^ quadrature_sign};
  endfunction

  function automatic logic [1:0] gray(input logic [1:0] step);
    return {step[1], step[1] ^ step[0]};
  endfunction

  // CORRECTION

  logic                correct_clk;
  logic [16*LANES-1:0] corrected;
  logic                corrected_valid;
  logic                corrected_sof;

  svr_clock_gate u_correct_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    for (int k = 0; k < LANES; k++) begin
      corrected[16*k +: 16] <= turn(read_soft[16*k +: 16], offset);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_valid <= 1'b0;
      corrected_sof <= 1'b0;
    end else begin
      corrected_valid <= read_valid;
      corrected_sof <= read_valid & read_slot;
    end
  end

  // QUADRANTS

  logic                quadrant_clk;
  logic [16*LANES-1:0] quadrant_soft;
  logic [2*LANES-1:0]  quadrants;
  logic                quadrant_valid;
  logic                quadrant_sof;

  svr_clock_gate u_quadrant_gate (
    .clk       (clk),
    .enable    (corrected_valid),
    .scan_en   (scan_en),
    .gated_clk (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    quadrant_soft <= corrected;
    for (int k = 0; k < LANES; k++) begin
      quadrants[2*k +: 2] <= quadrant(corrected[16*k+15], corrected[16*k+7]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quadrant_valid <= 1'b0;
      quadrant_sof <= 1'b0;
    end else begin
      quadrant_valid <= corrected_valid;
      quadrant_sof <= corrected_sof;
    end
  end

  // DIFFERENTIAL DECODING

  logic                decode_clk;
  logic [16*LANES-1:0] decoded_soft;
  logic [2*LANES-1:0]  decoded_bits;
  logic                decoded_valid;
  logic                decoded_sof;
  logic [1:0]          history;        // last lane of the latest valid cycle
  logic [2*LANES-1:0]  previous;

  assign previous = {quadrants[2*LANES-3:0], history};

  svr_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (quadrant_valid),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decoded_soft <= quadrant_soft;
    for (int k = 0; k < LANES; k++) begin
      decoded_bits[2*k +: 2] <= gray(quadrants[2*k +: 2] - previous[2*k +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= 2'd0;
      decoded_valid <= 1'b0;
      decoded_sof <= 1'b0;
    end else begin
      if (quadrant_valid)
        history <= quadrants[2*LANES-1 -: 2];
      decoded_valid <= quadrant_valid;
      decoded_sof <= quadrant_sof;
    end
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clk) begin
    if (rst || !decoded_valid) begin
      fec_valid <= 1'b0;
      fec_sof <= 1'b0;
      fec_soft <= '0;
      fec_bits <= '0;
    end else begin
      fec_valid <= 1'b1;
      fec_sof <= decoded_sof;
      fec_soft <= decoded_soft;
      fec_bits <= decoded_bits;
    end
  end

endmodule
