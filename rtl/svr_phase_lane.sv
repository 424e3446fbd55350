// Phase estimator of one lane: fourth power, window angle and field rotation.
module svr_phase_lane #(
  parameter int WINDOW_HALF = 2
) (
  input clk,
  input rst,
  input scan_en,
  // S1' in the low bits of rot is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input [29:0] rot,
  /* verilator lint_on UNUSEDSIGNAL */
  input [1:0] ring,
  input valid3,
  output [23:0] fourth,
  input [35:0] window_sum,
  output [8:0] theta,
  input [10:0] unwrapped,
  output [15:0] soft_field    // I high, Q low
);

  localparam int FIELD_DELAY = WINDOW_HALF + 18;   // n+3 to n+M+21
  localparam int LAST_VALID = WINDOW_HALF + 28;

  // VALID PIPELINE
  // valid_at[j] holds v_I(n) in cycle n+j.
  logic [LAST_VALID:4] valid_q;
  logic [LAST_VALID:3] valid_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST_VALID-1:4], valid3};
    end
  end

  assign valid_at = {valid_q, valid3};

  // FOURTH POWER
  svr_fourth_power u_fourth (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .field(rot[29:10]),
    .ring(ring),
    .valid(valid3),
    .fourth(fourth)
  );

  // WINDOW ANGLE
  // The window-active flag is formed again from this lane's valid pipeline, since only the
  // window unit has it. Stage s loads in cycle n+M+12+s.
  logic [6:0] vector_enable;

  for (genvar s = 0; s < 7; s++) begin : g_vector_enable
    assign vector_enable[s] = |valid_at[2*WINDOW_HALF+12+s:12+s];
  end

  svr_cordic_vector u_vector (
    .clk(clk),
    .scan_en(scan_en),
    .enable(vector_enable),
    .window_sum(window_sum),
    .theta(theta)
  );

  // FIELD DELAY
  // The field of cycle n is stored in cycle n+3 and handed on in cycle n+M+21. Banks of stages take
  // turns, so each word is clocked once in FIELD_BANKS cycles, and only for a valid symbol. The bank
  // count divides the delay, six banks of four at six lanes.
  localparam int FIELD_BANKS = bank_count(FIELD_DELAY, 6);
  localparam int FIELD_STAGES = FIELD_DELAY / FIELD_BANKS;

  // Largest count up to most that divides depth, or depth itself.
  function automatic int bank_count(input int depth, input int most);
    for (int banks = most; banks >= 2; banks--) begin
      if (depth % banks == 0) begin
        return banks;
      end
    end
    return depth;
  endfunction

  logic [FIELD_STAGES-1:0] field_load;
  logic [19:0]             field_delayed;

  for (genvar s = 0; s < FIELD_STAGES; s++) begin : g_field_load
    assign field_load[s] = valid_at[3+FIELD_BANKS*s];
  end

  svr_delay_ring #(
    .WIDTH(20),
    .BANKS(FIELD_BANKS),
    .STAGES(FIELD_STAGES)
  ) u_field_delay (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stage_load(field_load),
    .take(valid_at[FIELD_DELAY+2]),
    .clear(1'b0),
    .in_word(rot[29:10]),
    .out_word(field_delayed)
  );

  // FIELD ROTATION
  svr_cordic_rotate u_rotate (
    .clk(clk),
    .scan_en(scan_en),
    .enable(valid_at[WINDOW_HALF+27:WINDOW_HALF+21]),
    .valid(valid_at[WINDOW_HALF+28]),
    .field(field_delayed),
    .angle(unwrapped),
    .soft_field(soft_field)
  );

endmodule
