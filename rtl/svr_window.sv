// Window sums of the fourth powers across lanes and cycles.
module svr_window #(
  parameter int LANES = 12,
  parameter int WINDOW_HALF = 2
) (
  input clk,
  input rst,
  input scan_en,
  input in_valid,
  // The top bit of each field only repeats the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  input [24*LANES-1:0] fourth,
  /* verilator lint_on UNUSEDSIGNAL */
  output [36*LANES-1:0] window_sum,
  output window_active
);

  // W(n,k) is built as the sum of T(n-M) .. T(n+M-1) plus the prefix over k of
  // d(n,l) = v(n+M,l) - v(n-M,l-1), so only the lanes of cycle n-M are delayed. The prefix
  // is formed in groups of three lanes.
  localparam int PAST = 2 * WINDOW_HALF;
  localparam int GROUP = 3;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;

  // WINDOW ACTIVITY
  // active_at[i] is the active flag of window n in cycle n+M+i.
  logic [PAST:1] recent_q;
  logic [12:1] active_q;
  logic [12:0] active_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_q <= '0;
      active_q <= '0;
    end else begin
      recent_q <= {recent_q[PAST-1:1], in_valid};
      active_q <= {active_q[11:1], active_at[0]};
    end
  end

  assign active_at = {active_q, in_valid | (|recent_q)};
  assign window_active = active_q[12];

  // LANE VALUES
  logic signed [10:0] value [LANES][2];   // v(n) in cycle n+8, real first

  for (genvar l = 0; l < LANES; l++) begin : g_value
    assign value[l][0] = fourth[24*l+10:24*l];
    assign value[l][1] = fourth[24*l+22:24*l+12];
  end

  // PAST LANES
  // Stage s holds v(n) in cycle n+8+s and loads only when window n+M is active, the one
  // window that reads it. Odd stages hold the complement, so that the flops of the kit,
  // which only have an inverted output, chain without inverters.
  logic [22*(LANES-1)-1:0] past_word [PAST+1];

  for (genvar l = 0; l < LANES - 1; l++) begin : g_past_value
    assign past_word[0][22*l +: 22] = {value[l][1], value[l][0]};
  end

  for (genvar s = 1; s <= PAST; s++) begin : g_past
    localparam logic [22*(LANES-1)-1:0] POLARITY = (s % 2 == 1) ? '1 : '0;
    logic stage_clock;
    logic [22*(LANES-1)-1:0] past_q;

    // With M above 3 the early stages load before the window that reads them can be known
    // active, so they run ungated.
    if (7 + s >= PAST) begin : g_gated
      svr_clock_gate u_gate (.clk(clk), .enable(active_at[7+s-PAST]), .scan_en(scan_en), .gated_clk(stage_clock));
    end else begin : g_free
      assign stage_clock = clk;
    end

    always_ff @(posedge stage_clock) begin
      past_q <= past_word[s-1] ^ POLARITY;
    end

    assign past_word[s] = past_q ^ POLARITY;
  end

  // STAGE CLOCKS
  logic [3:0] stage_clock;

  svr_clock_gate u_gate_difference (.clk(clk), .enable(active_at[8]), .scan_en(scan_en), .gated_clk(stage_clock[0]));
  svr_clock_gate u_gate_group (.clk(clk), .enable(active_at[9]), .scan_en(scan_en), .gated_clk(stage_clock[1]));
  svr_clock_gate u_gate_offset (.clk(clk), .enable(active_at[10]), .scan_en(scan_en), .gated_clk(stage_clock[2]));
  svr_clock_gate u_gate_sum (.clk(clk), .enable(active_at[11]), .scan_en(scan_en), .gated_clk(stage_clock[3]));

  // Real and imaginary parts go through the same pipeline.
  for (genvar c = 0; c < 2; c++) begin : g_part

    // CYCLE TOTALS
    // total_word[i] holds T(n) in cycle n+10+i.
    logic signed [12:0] group_total_q [GROUPS];
    logic signed [14:0] total_word [PAST];

    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_total_q[g] <= group_sum(g);
      end
    end

    for (genvar i = 0; i < PAST; i++) begin : g_total
      logic signed [14:0] total_q;

      if (i == 0) begin : g_first
        always_ff @(posedge clk) begin
          total_q <= groups_total();
        end
      end else begin : g_later
        always_ff @(posedge clk) begin
          total_q <= total_word[i-1];
        end
      end

      assign total_word[i] = total_q;
    end

    // DIFFERENCES
    logic signed [11:0] difference_q [LANES];

    always_ff @(posedge stage_clock[0]) begin
      difference_q[0] <= 12'(value[0][c]);
      for (int l = 1; l < LANES; l++) begin
        difference_q[l] <= 12'(value[l][c]) - 12'(past_value(l - 1));
      end
    end

    // PREFIX IN GROUPS
    logic signed [13:0] local_prefix_q [LANES];
    logic signed [17:0] middle_sum_q;   // T(n-M) .. T(n+M-1)

    always_ff @(posedge stage_clock[1]) begin
      for (int l = 0; l < LANES; l++) begin
        local_prefix_q[l] <= local_prefix(l);
      end
      middle_sum_q <= middle_sum();
    end

    // GROUP OFFSETS
    // Each group gets the middle sum plus the totals of the groups below it.
    logic signed [13:0] local_prefix_late_q [LANES];
    logic signed [17:0] offset_q [GROUPS];

    always_ff @(posedge stage_clock[2]) begin
      local_prefix_late_q <= local_prefix_q;
      for (int g = 0; g < GROUPS; g++) begin
        offset_q[g] <= group_offset(g);
      end
    end

    // WINDOW SUMS
    logic signed [17:0] window_part_q [LANES];

    always_ff @(posedge stage_clock[3]) begin
      for (int l = 0; l < LANES; l++) begin
        window_part_q[l] <= offset_q[l/GROUP] + 18'(local_prefix_late_q[l]);
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign window_sum[36*l+18*c +: 18] = window_part_q[l];
    end

    // SUMS
    function automatic logic signed [10:0] past_value(input int lane);
      return past_word[PAST][22*lane+11*c +: 11];
    endfunction

    function automatic logic signed [12:0] group_sum(input int g);
      logic signed [12:0] sum;
      sum = '0;
      for (int l = GROUP * g; l < GROUP * g + GROUP && l < LANES; l++) begin
        sum = sum + 13'(value[l][c]);
      end
      return sum;
    endfunction

    function automatic logic signed [14:0] groups_total();
      logic signed [14:0] sum;
      sum = '0;
      for (int g = 0; g < GROUPS; g++) begin
        sum = sum + 15'(group_total_q[g]);
      end
      return sum;
    endfunction

    function automatic logic signed [13:0] local_prefix(input int lane);
      logic signed [13:0] sum;
      sum = '0;
      for (int l = GROUP * (lane / GROUP); l <= lane; l++) begin
        sum = sum + 14'(difference_q[l]);
      end
      return sum;
    endfunction

    function automatic logic signed [17:0] middle_sum();
      logic signed [17:0] sum;
      sum = '0;
      for (int i = 0; i < PAST; i++) begin
        sum = sum + 18'(total_word[i]);
      end
      return sum;
    endfunction

    function automatic logic signed [17:0] group_offset(input int g);
      logic signed [17:0] sum;
      sum = middle_sum_q;
      for (int h = 0; h < g; h++) begin
        sum = sum + 18'(local_prefix_q[GROUP*h+GROUP-1]);
      end
      return sum;
    endfunction
  end

endmodule
