// Rotating CORDIC that turns the field by the phase estimate.
module svr_cordic_rotate (
  input clk,
  input scan_en,
  input [6:0] enable,         // load of each stage, pre-rotation first
  input valid,                // soft field is zero when low
  input [19:0] field,         // S2' low, S3' high
  input [10:0] angle,         // U
  output [15:0] soft_field    // I high, Q low
);

  localparam logic [15:0] ALPHA [10] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  logic [6:0] stage_clock;

  for (genvar s = 0; s < 7; s++) begin : g_gate
    svr_clock_gate u_gate (.clk(clk), .enable(enable[s]), .scan_en(scan_en), .gated_clk(stage_clock[s]));
  end

  // DIRECTIONS
  // The turn of every step depends on U[8:0] alone, so the ten directions are read from a
  // table that the rho recurrence fills at elaboration. A set bit stands for rho < 0.
  localparam logic [511:0][9:0] DIRECTIONS = direction_table();

  // QUADRANT PRE-ROTATION
  // The field is kept at its own scale here, and the factor of 2 is applied by the next stage.
  logic signed [9:0] s2, s3;
  logic signed [10:0] x_turned, y_turned;
  logic signed [10:0] x_first_q, y_first_q;
  logic [9:0] direction_first_q;

  assign s2 = field[9:0];
  assign s3 = field[19:10];

  always_comb begin
    case (angle[10:9])
      2'd0: begin
        x_turned = 11'(s2);
        y_turned = 11'(s3);
      end
      2'd1: begin
        x_turned = 11'(s3);
        y_turned = -11'(s2);
      end
      2'd2: begin
        x_turned = -11'(s2);
        y_turned = -11'(s3);
      end
      default: begin
        x_turned = -11'(s3);
        y_turned = 11'(s2);
      end
    endcase
  end

  always_ff @(posedge stage_clock[0]) begin
    x_first_q <= x_turned;
    y_first_q <= y_turned;
    direction_first_q <= DIRECTIONS[angle[8:0]];
  end

  // STEPS
  // Stage s ends after step LAST[s]. Steps 8 and 9 get a stage each, the second with the
  // rounding of the soft field, because a pair of steps is the longest path here.
  localparam int LAST [6] = '{-1, 1, 3, 5, 7, 8};

  logic signed [12:0] x_word [6];
  logic signed [12:0] y_word [6];
  logic [9:0] direction_word [6];

  assign x_word[0] = 13'(x_first_q) <<< 1;
  assign y_word[0] = 13'(y_first_q) <<< 1;
  assign direction_word[0] = direction_first_q;

  for (genvar s = 1; s < 6; s++) begin : g_stage
    logic signed [12:0] x, y;
    logic signed [12:0] x_q, y_q;
    logic [9:LAST[s]+1] direction_q;

    always_comb begin
      x = x_word[s-1];
      y = y_word[s-1];
      for (int step = LAST[s-1] + 1; step <= LAST[s]; step++) begin
        if (direction_word[s-1][step]) begin
          {x, y} = {x + (y >>> step), y - (x >>> step)};
        end else begin
          {x, y} = {x - (y >>> step), y + (x >>> step)};
        end
      end
    end

    // Each stage drops the directions it has used.
    always_ff @(posedge stage_clock[s]) begin
      x_q <= x;
      y_q <= y;
      direction_q <= direction_word[s-1][9:LAST[s]+1];
    end

    assign x_word[s] = x_q;
    assign y_word[s] = y_q;
    assign direction_word[s] = {direction_q, (LAST[s]+1)'(0)};
  end

  // LAST STEP AND ROUNDING
  logic signed [12:0] x_last, y_last;
  logic signed [10:0] i_rounded_q, q_rounded_q;

  always_comb begin
    if (direction_word[5][9]) begin
      x_last = x_word[5] + (y_word[5] >>> 9) + 13'sd2;
      y_last = y_word[5] - (x_word[5] >>> 9) + 13'sd2;
    end else begin
      x_last = x_word[5] - (y_word[5] >>> 9) + 13'sd2;
      y_last = y_word[5] + (x_word[5] >>> 9) + 13'sd2;
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    i_rounded_q <= 11'(x_last >>> 2);
    q_rounded_q <= 11'(y_last >>> 2);
  end

  // SOFT FIELD
  logic [15:0] soft_q;

  always_ff @(posedge clk) begin
    if (valid) begin
      soft_q <= {saturate8(i_rounded_q), saturate8(q_rounded_q)};
    end else begin
      soft_q <= '0;
    end
  end

  assign soft_field = soft_q;

  // TABLES
  function automatic logic [511:0][9:0] direction_table();
    logic [511:0][9:0] directions;
    int rho;
    for (int u = 0; u < 512; u++) begin
      rho = -32 * u;
      for (int step = 0; step < 10; step++) begin
        directions[u][step] = (rho < 0);
        if (rho < 0) begin
          rho = rho + int'(ALPHA[step]);
        end else begin
          rho = rho - int'(ALPHA[step]);
        end
      end
    end
    return directions;
  endfunction

  function automatic logic [7:0] saturate8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7f;
    end else if (value < -11'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
