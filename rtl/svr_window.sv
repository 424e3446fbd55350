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

  // W(n,k) = S(n) + P(n+M,k) - P(n-M,k-1), with P the prefix over the lanes of one cycle
  // and S(n) the sliding sum of T(n-M) .. T(n+M-1). The past term and T(n-M-1) are added
  // up long before they are needed and delayed as one value C, so that the sliding sum and
  // each lane take a single add once the newest cycle is known.
  localparam int PAST = 2 * WINDOW_HALF;
  localparam int GROUP = 3;
  localparam int PREFIX_BITS = 11 + $clog2(LANES + 1);
  localparam int CHAIN_BITS = PREFIX_BITS + 1;
  localparam int CHAIN = PAST - 2;    // C(c) in cycle c+12 .. c+PAST+9
  localparam int CHAIN_BANKS = bank_count(CHAIN - 1, 3);     // three at six lanes
  localparam int CHAIN_STAGES = (CHAIN - 1) / CHAIN_BANKS;

  // Largest count up to most that divides depth, or depth itself.
  function automatic int bank_count(input int depth, input int most);
    for (int banks = most; banks >= 2; banks--) begin
      if (depth % banks == 0) begin
        return banks;
      end
    end
    return depth;
  endfunction

  // WINDOW ACTIVITY
  // active_at[i] is the active flag of window n in cycle n+M+i. A window centred before cycle 0
  // is never active, so the flag of cycle n+M stays low until started_q[M] is set.
  logic [PAST:1] recent_q;
  logic [12:1] active_q;
  logic [12:0] active_at;
  logic [PAST:1] started_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_q <= '0;
      active_q <= '0;
    end else begin
      recent_q <= {recent_q[PAST-1:1], in_valid};
      active_q <= {active_q[11:1], active_at[0]};
    end
  end

  assign active_at = {active_q, started_q[WINDOW_HALF] & (in_valid | (|recent_q))};
  assign window_active = active_q[12];

  // CYCLES SINCE RESET
  // started_q[i] is set from cycle i after reset on.

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= '0;
    end else begin
      started_q <= {started_q[PAST-1:1], 1'b1};
    end
  end

  // INPUT REGISTER
  // v(n) in cycle n+9. The lanes arrive from the whole height of the block, so nothing is
  // added ahead of this register.
  logic [22*LANES-1:0] value_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      value_q[22*l +: 22] <= {fourth[24*l+12 +: 11], fourth[24*l +: 11]};
    end
  end

  // STAGE CLOCKS
  logic [2:0] stage_clock;

  svr_clock_gate u_gate_change (.clk(clk), .enable(active_at[9]), .scan_en(scan_en), .gated_clk(stage_clock[0]));
  svr_clock_gate u_gate_lane (.clk(clk), .enable(active_at[10]), .scan_en(scan_en), .gated_clk(stage_clock[1]));
  svr_clock_gate u_gate_sum (.clk(clk), .enable(active_at[11]), .scan_en(scan_en), .gated_clk(stage_clock[2]));

  // Real and imaginary parts go through the same pipeline.
  for (genvar c = 0; c < 2; c++) begin : g_part

    // PREFIX OVER THE LANES
    // local_q holds the prefix within each group of three lanes in cycle n+10, and prefix_q
    // the full prefix P(n,k) in cycle n+11. The value register may hold data from before the
    // reset in the first cycle after it, so that cycle is cleared here.
    logic signed [PREFIX_BITS-1:0] local_q [LANES];
    logic signed [PREFIX_BITS-1:0] prefix_q [LANES];
    logic signed [PREFIX_BITS-1:0] total_q;        // T(n) in cycle n+10
    logic signed [PREFIX_BITS-1:0] total_late_q;   // T(n-1) in cycle n+11

    always_ff @(posedge clk) begin
      if (rst || !started_q[1]) begin
        local_q <= '{default: '0};
        total_q <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          local_q[l] <= local_prefix(l);
        end
        total_q <= total();
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        prefix_q <= '{default: '0};
        total_late_q <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          prefix_q[l] <= full_prefix(l);
        end
        total_late_q <= prefix_q[LANES-1];
      end
    end

    // PAST TERMS
    // C(c,k) = T(c-1) + P(c,k-1) is stored in cycle c+12 and handed on in cycle c+PAST+10, which
    // window c+M reads. Lane 0 carries T(c-1) alone for the sliding sum and hands on every cycle,
    // the other lanes only when that window can be known active. The delay lines are banks that
    // shift in turn, so each word is clocked once in CHAIN_BANKS cycles. The output takes zero until
    // the sliding sum holds every total it would remove, because the banks may hold values from
    // before the reset.
    logic [CHAIN_BITS*LANES-1:0] chain_first;
    logic [CHAIN_BITS*LANES-1:0] chain_last;
    logic                        chain_clear;

    for (genvar l = 0; l < LANES; l++) begin : g_chain_first
      if (l == 0) begin : g_total
        assign chain_first[0 +: CHAIN_BITS] = CHAIN_BITS'(total_late_q);
      end else begin : g_past
        assign chain_first[CHAIN_BITS*l +: CHAIN_BITS] =
          CHAIN_BITS'(total_late_q) + CHAIN_BITS'(prefix_q[l-1]);
      end
    end

    assign chain_clear = !started_q[PAST-1] || rst;

    // Stage s of a bank takes C(c) in the cycle in which the shift register's stage
    // CHAIN_BANKS*s+1 took it, and loads under the same window-active flag.
    logic [CHAIN_STAGES-1:0] past_load;

    for (genvar s = 0; s < CHAIN_STAGES; s++) begin : g_past_load
      localparam int ACTIVE = 11 + CHAIN_BANKS * s - PAST;

      if (ACTIVE >= 0) begin : g_gated
        assign past_load[s] = active_at[ACTIVE];
      end else begin : g_free
        assign past_load[s] = 1'b1;
      end
    end

    svr_delay_ring #(
      .WIDTH(CHAIN_BITS),
      .BANKS(CHAIN_BANKS),
      .STAGES(CHAIN_STAGES),
      .AHEAD(1'b0),
      .TAKE_GATED(1'b0)
    ) u_total_delay (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .stage_load('1),
      .take(1'b1),
      .clear(chain_clear),
      .in_word(chain_first[CHAIN_BITS-1:0]),
      .out_word(chain_last[CHAIN_BITS-1:0])
    );

    svr_delay_ring #(
      .WIDTH(CHAIN_BITS*(LANES-1)),
      .BANKS(CHAIN_BANKS),
      .STAGES(CHAIN_STAGES),
      .AHEAD(1'b0)
    ) u_past_delay (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .stage_load(past_load),
      .take(active_at[10+CHAIN-PAST]),
      .clear(chain_clear),
      .in_word(chain_first[CHAIN_BITS*LANES-1:CHAIN_BITS]),
      .out_word(chain_last[CHAIN_BITS*LANES-1:CHAIN_BITS])
    );

    // NEWEST TOTAL LESS PAST TERM
    // In cycle n+M+10, change_q[k] holds T(n+M-1) - C(n-M,k).
    logic signed [17:0] total_change_q;
    logic signed [17:0] change_q [1:LANES-1];
    logic signed [17:0] rest [LANES];
    logic signed [17:0] rest_q [1:LANES-1];
    logic signed [17:0] sliding_q;   // S(n) in cycle n+M+11

    always_ff @(posedge clk) begin
      if (rst) begin
        total_change_q <= '0;
        sliding_q <= '0;
      end else begin
        total_change_q <= change(0);
        sliding_q <= sliding_q + total_change_q;
      end
    end

    always_ff @(posedge stage_clock[0]) begin
      for (int l = 1; l < LANES; l++) begin
        change_q[l] <= change(l);
      end
    end

    // SLIDING SUM LESS PAST PREFIX
    // rest[k] is S(n) - P(n-M,k-1) in cycle n+M+11.
    always_ff @(posedge stage_clock[1]) begin
      for (int l = 1; l < LANES; l++) begin
        rest_q[l] <= sliding_q + change_q[l];
      end
    end

    assign rest[0] = sliding_q;

    for (genvar l = 1; l < LANES; l++) begin : g_rest
      assign rest[l] = rest_q[l];
    end

    // WINDOW SUMS
    logic signed [17:0] window_part_q [LANES];

    always_ff @(posedge stage_clock[2]) begin
      for (int l = 0; l < LANES; l++) begin
        window_part_q[l] <= rest[l] + 18'(prefix_q[l]);
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign window_sum[36*l+18*c +: 18] = window_part_q[l];
    end

    // SUMS
    function automatic logic signed [PREFIX_BITS-1:0] local_prefix(input int lane);
      logic signed [PREFIX_BITS-1:0] sum;
      sum = '0;
      for (int l = GROUP * (lane / GROUP); l <= lane; l++) begin
        sum = sum + PREFIX_BITS'($signed(value_q[22*l+11*c +: 11]));
      end
      return sum;
    endfunction

    function automatic logic signed [PREFIX_BITS-1:0] full_prefix(input int lane);
      logic signed [PREFIX_BITS-1:0] sum;
      sum = local_q[lane];
      for (int g = 0; g < lane / GROUP; g++) begin
        sum = sum + local_q[GROUP*g+GROUP-1];
      end
      return sum;
    endfunction

    function automatic logic signed [PREFIX_BITS-1:0] total();
      logic signed [PREFIX_BITS-1:0] sum;
      sum = '0;
      for (int l = 0; l < LANES; l++) begin
        sum = sum + PREFIX_BITS'($signed(value_q[22*l+11*c +: 11]));
      end
      return sum;
    endfunction

    function automatic logic signed [17:0] change(input int lane);
      return 18'(total_q) - 18'($signed(chain_last[CHAIN_BITS*lane +: CHAIN_BITS]));
    endfunction
  end

endmodule
