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

  // QUADRANT PRE-ROTATION AND FIRST STEP
  // After the quarter turns and step 0 each part is s2 and s3 with a sign apiece, so it is
  // formed as one sum with inverted operands and the carries as a constant. The field is
  // kept at its own scale here, and the factor of 2 is applied by the next stage.
  logic signed [11:0] s2, s3;
  logic [1:0] x_negate, y_negate;     // s3 high, s2 low
  logic turn_first;
  logic signed [11:0] x_first, y_first;
  logic signed [11:0] x_first_q, y_first_q;
  logic [9:1] direction_first_q;

  assign s2 = 12'($signed(field[9:0]));
  assign s3 = 12'($signed(field[19:10]));
  assign turn_first = DIRECTIONS[angle[8:0]][0];

  always_comb begin
    case ({angle[10:9], turn_first})
      3'b001: {x_negate, y_negate} = 4'b0001;
      3'b000: {x_negate, y_negate} = 4'b1000;
      3'b011: {x_negate, y_negate} = 4'b0111;
      3'b010: {x_negate, y_negate} = 4'b0001;
      3'b101: {x_negate, y_negate} = 4'b1110;
      3'b100: {x_negate, y_negate} = 4'b0111;
      3'b111: {x_negate, y_negate} = 4'b1000;
      default: {x_negate, y_negate} = 4'b1110;
    endcase
    x_first = (s2 ^ {12{x_negate[0]}}) + (s3 ^ {12{x_negate[1]}}) + 12'(x_negate[0]) + 12'(x_negate[1]);
    y_first = (s2 ^ {12{y_negate[0]}}) + (s3 ^ {12{y_negate[1]}}) + 12'(y_negate[0]) + 12'(y_negate[1]);
  end

  always_ff @(posedge stage_clock[0]) begin
    x_first_q <= x_first;
    y_first_q <= y_first;
    direction_first_q <= DIRECTIONS[angle[8:0]][9:1];
  end

  // STEPS
  // Stage s ends after step LAST[s]. Step 9 goes with the rounding and saturation of the
  // soft field.
  localparam int LAST [7] = '{0, 1, 3, 5, 6, 7, 8};

  logic signed [12:0] x_word [7];
  logic signed [12:0] y_word [7];
  logic [9:0] direction_word [7];

  assign x_word[0] = 13'(x_first_q) <<< 1;
  assign y_word[0] = 13'(y_first_q) <<< 1;
  assign direction_word[0] = {direction_first_q, 1'b0};

  for (genvar s = 1; s < 7; s++) begin : g_stage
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

  // LAST STEP, ROUNDING AND SOFT FIELD
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [12:0] x_last, y_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] soft_q;

  always_comb begin
    if (direction_word[6][9]) begin
      x_last = x_word[6] + (y_word[6] >>> 9) + 13'sd2;
      y_last = y_word[6] - (x_word[6] >>> 9) + 13'sd2;
    end else begin
      x_last = x_word[6] - (y_word[6] >>> 9) + 13'sd2;
      y_last = y_word[6] + (x_word[6] >>> 9) + 13'sd2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      soft_q <= {saturate8(x_last[12:2]), saturate8(y_last[12:2])};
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
