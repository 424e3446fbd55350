`timescale 1ns/1ps

module lane_counts_case #(
  parameter int LANES = 6,
  parameter int ROUNDS = 4,
  parameter int MINIMUM_COMPARED = 80000,       // cycles with fourth and soft_field compared
  parameter int MINIMUM_SOFT = 35000,           // of these, with a symbol in the soft field
  parameter int MINIMUM_THETA = 80000,
  parameter int MINIMUM_WINDOWS = 55000,        // active windows compared
  parameter int MINIMUM_SPARSE_WINDOWS = 5000   // of these, in sparse traffic
) (
  input  logic clk,
  output bit   done,
  output int   errors,
  output int   compared
);

  localparam int M = (36 + LANES - 1) / LANES;
  localparam int LAST_VALID = M + 28;            // last index of the phase lane's valid_at
  localparam int PAST = 2 * M;
  localparam int CHAIN = PAST - 2;

  // The rings of 1.4 against the chains of 1.3. Stage s of a ring loads where stage BANKS*s+1 of
  // the chain is clocked, and the ring's output register where the chain's last stage is.
  localparam int FIELD_DELAY = M + 18;
  localparam int FIELD_BANKS = bank_count(FIELD_DELAY, 6);
  localparam int FIELD_STAGES = FIELD_DELAY / FIELD_BANKS;
  localparam int CHAIN_BANKS = bank_count(CHAIN - 1, 3);
  localparam int CHAIN_STAGES = (CHAIN - 1) / CHAIN_BANKS;

  function automatic int bank_count(input int depth, input int most);
    for (int banks = most; banks >= 2; banks--)
      if (depth % banks == 0)
        return banks;
    return depth;
  endfunction

  // PINS

  logic                rst = 1'b1;
  logic [29:0]         rot = '0;
  logic [1:0]          ring = '0;
  logic                valid3 = 1'b0;
  logic [35:0]         lane_window_sum = '0;
  logic [10:0]         unwrapped = '0;
  logic                in_valid = 1'b0;
  logic [24*LANES-1:0] fourth_in = '0;

  logic [23:0]         fourth;
  logic [8:0]          theta;
  logic [15:0]         soft_field;
  logic [36*LANES-1:0] window_sum;
  logic                window_active;

  logic [23:0]         reference_fourth;
  logic [8:0]          reference_theta;
  logic [15:0]         reference_soft_field;
  logic [36*LANES-1:0] reference_window_sum;
  logic                reference_window_active;

  svr_phase_lane #(
    .WINDOW_HALF (M)
  ) dut_lane (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .rot        (rot),
    .ring       (ring),
    .valid3     (valid3),
    .fourth     (fourth),
    .window_sum (lane_window_sum),
    .theta      (theta),
    .unwrapped  (unwrapped),
    .soft_field (soft_field)
  );

  svr_phase_lane_1_3 #(
    .WINDOW_HALF (M)
  ) reference_lane (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .rot        (rot),
    .ring       (ring),
    .valid3     (valid3),
    .fourth     (reference_fourth),
    .window_sum (lane_window_sum),
    .theta      (reference_theta),
    .unwrapped  (unwrapped),
    .soft_field (reference_soft_field)
  );

  svr_window #(
    .LANES       (LANES),
    .WINDOW_HALF (M)
  ) dut_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .fourth        (fourth_in),
    .window_sum    (window_sum),
    .window_active (window_active)
  );

  svr_window_1_3 #(
    .LANES       (LANES),
    .WINDOW_HALF (M)
  ) reference_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .fourth        (fourth_in),
    .window_sum    (reference_window_sum),
    .window_active (reference_window_active)
  );

  // RESULTS

  int cycle = 0;
  int resets = 0;
  int symbols_in = 0;
  int soft_compared = 0;
  int theta_compared = 0;
  int windows_compared = 0;
  int sparse_windows_compared = 0;
  int field_loads = 0;
  int past_loads = 0;
  int past_loads_closed = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR lanes %0d cycle %0d: %s", LANES, cycle, message);
  endfunction

  // RING LOADS
  // The chain clocks of 1.3 are counted edge by edge. The ring's load inputs of 1.4 are read at
  // the rising edge, before it changes them, and widened so that a ring of another size than
  // this one's is seen as a mismatch and not as a missing name.

  int field_edges [FIELD_STAGES];
  int field_last_edges = 0;
  int past_edges [2][CHAIN_STAGES];
  int past_last_edges [2] = '{0, 0};

  for (genvar s = 0; s < FIELD_STAGES; s++) begin : g_field_watch
    always @(posedge reference_lane.g_field[FIELD_BANKS*s+1].stage_clock)
      field_edges[s]++;
  end

  always @(posedge reference_lane.g_field[FIELD_DELAY].stage_clock)
    field_last_edges++;

  for (genvar c = 0; c < 2; c++) begin : g_part_watch
    for (genvar s = 0; s < CHAIN_STAGES; s++) begin : g_past_watch
      always @(posedge reference_window.g_part[c].g_chain[CHAIN_BANKS*s+1].stage_clock_past)
        past_edges[c][s]++;
    end

    always @(posedge reference_window.g_part[c].g_chain[CHAIN].stage_clock_past)
      past_last_edges[c]++;
  end

  logic [31:0] field_load_seen;
  logic        field_take_seen;
  logic [31:0] past_load_seen [2];
  logic        past_take_seen [2];

  always @(posedge clk) begin
    field_load_seen <= 32'(dut_lane.u_field_delay.stage_load);
    field_take_seen <= dut_lane.u_field_delay.take;
    past_load_seen[0] <= 32'(dut_window.g_part[0].u_past_delay.stage_load);
    past_load_seen[1] <= 32'(dut_window.g_part[1].u_past_delay.stage_load);
    past_take_seen[0] <= dut_window.g_part[0].u_past_delay.take;
    past_take_seen[1] <= dut_window.g_part[1].u_past_delay.take;
  end

  // CHECK
  // fourth and soft_field stand on the bare clock and take zero whenever the flag at their end of
  // the valid pipeline is low, and the first reset clears that pipeline, so both are defined and
  // compared in every cycle from the edge after the first reset on. theta holds between windows
  // and is defined once a symbol from after that reset has reached the last stage of the angle
  // CORDIC, valid_at[18], and compared in every cycle from then on. window_active is a reset
  // pipeline and is compared in every cycle, window_sum in every cycle in which 1.3 flags the
  // window active.

  logic [LAST_VALID:1] valid_model = '0;   // valid_model[k] holds valid3 of k cycles earlier
  bit                  started = 1'b0;
  bit                  theta_known = 1'b0;
  bit                  sparse = 1'b0;

  // valid_at[j] of the phase lane at the edge just taken.
  function automatic bit valid_at(int j);
    return (j == 3) ? valid3 : valid_model[j-3];
  endfunction

  // Called after each rising edge, while the pins still hold what that edge sampled.
  task automatic check_edge();
    logic [31:0] field_expected;
    logic [31:0] past_expected;

    cycle++;

    if (started) begin
      compared++;
      if (fourth !== reference_fourth || $isunknown(reference_fourth))
        fail($sformatf("fourth %h, release 1.3 gives %h", fourth, reference_fourth));
      if (soft_field !== reference_soft_field || $isunknown(reference_soft_field))
        fail($sformatf("soft_field %h, release 1.3 gives %h", soft_field, reference_soft_field));
      if (valid_at(M + 28))
        soft_compared++;

      if (theta_known) begin
        theta_compared++;
        if (theta !== reference_theta || $isunknown(reference_theta))
          fail($sformatf("theta %h, release 1.3 gives %h", theta, reference_theta));
      end

      if (window_active !== reference_window_active || $isunknown(reference_window_active))
        fail($sformatf("window_active %b, release 1.3 gives %b", window_active, reference_window_active));
      if (reference_window_active === 1'b1) begin
        windows_compared++;
        if (sparse)
          sparse_windows_compared++;
        for (int l = 0; l < LANES; l++)
          if (window_sum[36*l +: 36] !== reference_window_sum[36*l +: 36]
              || $isunknown(reference_window_sum[36*l +: 36]))
            fail($sformatf("window_sum of lane %0d %h, release 1.3 gives %h", l, window_sum[36*l +: 36],
                           reference_window_sum[36*l +: 36]));
      end

      field_expected = '0;
      for (int s = 0; s < FIELD_STAGES; s++)
        field_expected[s] = field_edges[s] != 0;
      field_loads += $countones(field_expected);
      if (field_load_seen !== field_expected)
        fail($sformatf("field ring loads stages %b, release 1.3 clocks chain stages %b", field_load_seen,
                       field_expected));
      if (field_take_seen !== (field_last_edges != 0))
        fail($sformatf("field ring take %b, release 1.3 clocks its last stage %0d times", field_take_seen,
                       field_last_edges));

      for (int c = 0; c < 2; c++) begin
        past_expected = '0;
        for (int s = 0; s < CHAIN_STAGES; s++)
          past_expected[s] = past_edges[c][s] != 0;
        past_loads += $countones(past_expected);
        past_loads_closed += CHAIN_STAGES - $countones(past_expected);
        if (past_load_seen[c] !== past_expected)
          fail($sformatf("past ring %0d loads stages %b, release 1.3 clocks chain stages %b", c,
                         past_load_seen[c], past_expected));
        if (past_take_seen[c] !== (past_last_edges[c] != 0))
          fail($sformatf("past ring %0d take %b, release 1.3 clocks its last stage %0d times", c,
                         past_take_seen[c], past_last_edges[c]));
      end

      if (valid_at(18))
        theta_known = 1'b1;
    end

    if (rst) begin
      valid_model = '0;
      started = 1'b1;
    end else begin
      valid_model = {valid_model[LAST_VALID-1:1], valid3};
    end

    for (int s = 0; s < FIELD_STAGES; s++)
      field_edges[s] = 0;
    field_last_edges = 0;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < CHAIN_STAGES; s++)
        past_edges[c][s] = 0;
      past_last_edges[c] = 0;
    end
  endtask

  // STIMULUS

  typedef enum {LONG_RUNS, SHORT_RUNS, SPARSE, RANDOM_VALID, ALL_VALID} pattern_t;

  function automatic bit chance_permille(int permille);
    return $urandom_range(999) < permille;
  endfunction

  int reset_left = 0;
  int run_left = 0;
  bit symbol = 1'b0;

  function automatic bit next_valid(pattern_t pattern);
    case (pattern)
      SPARSE:       return chance_permille(40);
      RANDOM_VALID: return 1'($urandom_range(1));
      ALL_VALID:    return 1'b1;
      default: begin
        if (run_left == 0) begin
          symbol = !symbol;
          if (!symbol)
            run_left = $urandom_range(1, 3 * M);
          else if (pattern == LONG_RUNS)
            run_left = $urandom_range(50, 400);
          else
            run_left = $urandom_range(1, 12);
        end
        run_left--;
        return symbol;
      end
    endcase
  endfunction

  // One cycle a loop: check what the last edge did, then drive the next cycle. One symbol flag
  // drives valid3 and in_valid, and every data input changes in every cycle, also while the flag
  // is low and during a reset.
  task automatic drive(int cycles, pattern_t pattern, int reset_permille);
    sparse = pattern == SPARSE;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_edge();

      if (reset_left == 0 && chance_permille(reset_permille)) begin
        reset_left = $urandom_range(1, 3);
        resets++;
      end
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;

      valid3 = next_valid(pattern);
      in_valid = valid3;
      if (valid3)
        symbols_in++;
      rot = 30'($urandom);
      ring = 2'($urandom_range(2));
      lane_window_sum = {4'($urandom), 32'($urandom)};
      unwrapped = 11'($urandom);
      for (int l = 0; l < LANES; l++)
        fourth_in[24*l +: 24] = 24'($urandom);
    end
  endtask

  task automatic run();
    drive(4, ALL_VALID, 1000);
    reset_left = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      // runs and gaps
      drive(4000, LONG_RUNS, 0);
      drive(3000, SHORT_RUNS, 0);
      drive(4000, SPARSE, 0);
      drive(2000, RANDOM_VALID, 0);
      drive(1000, ALL_VALID, 0);

      // resets in mid-run
      drive(3000, LONG_RUNS, 3);
      drive(2000, SHORT_RUNS, 10);
      drive(3000, SPARSE, 5);
      drive(1000, RANDOM_VALID, 20);
      reset_left = 0;
    end
    drive(1, ALL_VALID, 0);

    $display("NOTE %0d lanes, M %0d: %0d cycles, %0d resets, %0d symbols in",
             LANES, M, cycle, resets, symbols_in);
    $display("NOTE %0d lanes phase lane: %0d compared cycles, %0d with a soft field symbol, %0d with theta",
             LANES, compared, soft_compared, theta_compared);
    $display("NOTE %0d lanes window: %0d active windows compared, %0d in sparse traffic",
             LANES, windows_compared, sparse_windows_compared);
    $display("NOTE %0d lanes rings: field %0d banks of %0d, %0d stage loads; past %0d banks of %0d, %0d stage loads, %0d closed",
             LANES, FIELD_BANKS, FIELD_STAGES, field_loads, CHAIN_BANKS, CHAIN_STAGES, past_loads,
             past_loads_closed);

    if (compared < MINIMUM_COMPARED)
      fail($sformatf("%0d compared cycles, fewer than %0d", compared, MINIMUM_COMPARED));
    if (soft_compared < MINIMUM_SOFT)
      fail($sformatf("%0d cycles with a soft field symbol, fewer than %0d", soft_compared, MINIMUM_SOFT));
    if (theta_compared < MINIMUM_THETA)
      fail($sformatf("%0d cycles with theta compared, fewer than %0d", theta_compared, MINIMUM_THETA));
    if (windows_compared < MINIMUM_WINDOWS)
      fail($sformatf("%0d active windows compared, fewer than %0d", windows_compared, MINIMUM_WINDOWS));
    if (sparse_windows_compared < MINIMUM_SPARSE_WINDOWS)
      fail($sformatf("%0d active windows in sparse traffic, fewer than %0d", sparse_windows_compared,
                     MINIMUM_SPARSE_WINDOWS));
    if (past_loads_closed == 0)
      fail("no stage of the past ring was ever closed");
    done = 1'b1;
  endtask

  initial
    run();

endmodule

module lane_counts_tb;

  localparam int CASES = 5;
  localparam int LANE_COUNTS [CASES] = '{6, 8, 10, 12, 14};

  logic clk = 1'b0;

  initial
    forever #0.5 clk = !clk;

  bit done [CASES];
  int errors [CASES];
  int compared [CASES];

  // CASES
  // The even lane counts of the specification, 6 to 14, with M of 6, 5, 4, 3 and 3.

  for (genvar i = 0; i < CASES; i++) begin : g_case
    lane_counts_case #(.LANES(LANE_COUNTS[i])) u_case (.clk(clk), .done(done[i]), .errors(errors[i]),
                                                       .compared(compared[i]));
  end

  // MAIN

  initial begin : main
    int error_total;
    bit all_done;

    $display("NOTE release 1.4 phase lane and window against release 1.3 at %0d lane counts", CASES);
    all_done = 1'b0;
    while (!all_done) begin
      @(posedge clk);
      all_done = 1'b1;
      for (int i = 0; i < CASES; i++)
        all_done &= done[i];
    end

    error_total = 0;
    for (int i = 0; i < CASES; i++)
      error_total += errors[i];
    if (error_total == 0) begin
      $display("LANE COUNTS PASS");
      $finish;
    end
    $display("LANE COUNTS FAIL: %0d errors", error_total);
    $fatal(1, "lane counts test failed");
  end

  initial begin : watchdog
    #1000000;
    $display("ERROR watchdog: not finished after 1 ms");
    $fatal(1, "lane counts test failed");
  end

endmodule
