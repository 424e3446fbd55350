`timescale 1ns/1ps

module lane_front_tb;

  localparam int ROUNDS = 4;
  localparam int MINIMUM_COMPARED = 200000;
  localparam int MINIMUM_SYMBOLS = 80000;     // cycles with valid3, rot and ring compared
  localparam int MINIMUM_NONZERO = 40000;     // cycles with c2, c3 or flip_term not zero
  localparam int MINIMUM_GATED = 20000;       // closed and open cycles of each gate

  localparam logic [107:0] IDENTITY = {12'sd1024, 36'd0, 12'sd1024, 36'd0, 12'sd1024};

  // PINS

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [27:0]  lane_data = '0;
  logic         data_valid = 1'b0;
  logic         in_valid = 1'b0;
  logic [107:0] coef = IDENTITY;
  logic [6:0]   ring_low = 7'd24;
  logic [6:0]   ring_high = 7'd48;

  logic [29:0]  rot;
  logic [1:0]   ring;
  logic         valid3;
  logic [20:0]  c2;
  logic [20:0]  c3;
  logic [10:0]  flip_term;

  logic [29:0]  reference_rot;
  logic [1:0]   reference_ring;
  logic         reference_valid3;
  logic [20:0]  reference_c2;
  logic [20:0]  reference_c3;
  logic [10:0]  reference_flip_term;

  svr_lane_front dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .lane_data  (lane_data),
    .data_valid (data_valid),
    .in_valid   (in_valid),
    .coef       (coef),
    .ring_low   (ring_low),
    .ring_high  (ring_high),
    .rot        (rot),
    .ring       (ring),
    .valid3     (valid3),
    .c2         (c2),
    .c3         (c3),
    .flip_term  (flip_term)
  );

  svr_lane_front_1_3 reference (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .lane_data  (lane_data),
    .in_valid   (in_valid),
    .coef       (coef),
    .ring_low   (ring_low),
    .ring_high  (ring_high),
    .rot        (reference_rot),
    .ring       (reference_ring),
    .valid3     (reference_valid3),
    .c2         (reference_c2),
    .c3         (reference_c3),
    .flip_term  (reference_flip_term)
  );

  initial
    forever #0.5 clk = !clk;

  // RESULTS

  int errors = 0;
  int cycle = 0;
  int compared = 0;
  int symbols_compared = 0;
  int nonzero_compared = 0;
  int resets = 0;
  int valid_in = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // GATE ACTIVITY
  // Gates in the order input, product, row, rotated.

  localparam int GATES = 4;
  localparam string GATE_NAMES [GATES] = '{"input", "product", "row", "rotated"};

  int gate_edges [GATES] = '{default: 0};
  int gate_edges_total [GATES] = '{default: 0};
  int gate_expected_total [GATES] = '{default: 0};
  int gate_closed [GATES] = '{default: 0};

  always @(posedge dut.input_clock)
    gate_edges[0]++;

  for (genvar g = 1; g < GATES; g++) begin : g_gate_watch
    always @(posedge dut.derotator_clock[g-1])
      gate_edges[g]++;
  end

  // The registers behind each gate, packed so that a closed gate can be seen to hold them.
  function automatic logic [278:0] gated_state(int gate);
    logic [278:0] state;
    state = '0;
    case (gate)
      0: state[27:0] = dut.lane_q;
      1: for (int i = 0; i < 3; i++)
           for (int j = 0; j < 3; j++)
             state[31*(3*i+j) +: 31] = {dut.product_high_q[i][j], dut.product_low_q[i][j]};
      2: for (int i = 0; i < 3; i++)
           state[40*i +: 40] = {dut.row_carry_q[i], dut.row_sum_q[i]};
      default: for (int i = 0; i < 3; i++)
           state[10*i +: 10] = dut.rotated_q[i];
    endcase
    return state;
  endfunction

  // CHECK
  // Both copies start from X, and the first reset clears their valid pipelines and outputs, so
  // every cycle from the first reset edge on is compared. rot and ring are free while valid3 is
  // low, because 1.4 holds its derotator there.

  logic [2:1]   valid_model = '0;   // valid_model[k] holds in_valid of k cycles earlier
  logic [278:0] state_before [GATES];
  bit           started = 1'b0;

  // Called after each rising edge, while the pins still hold what that edge sampled.
  task automatic check_edge();
    logic [GATES-1:0] enable;

    cycle++;
    enable = {valid_model[2], valid_model[1], in_valid, data_valid};

    if (started) begin
      compared++;
      if (valid3 !== reference_valid3)
        fail($sformatf("valid3 %b, release 1.3 gives %b", valid3, reference_valid3));
      if (c2 !== reference_c2)
        fail($sformatf("c2 %h, release 1.3 gives %h", c2, reference_c2));
      if (c3 !== reference_c3)
        fail($sformatf("c3 %h, release 1.3 gives %h", c3, reference_c3));
      if (flip_term !== reference_flip_term)
        fail($sformatf("flip_term %h, release 1.3 gives %h", flip_term, reference_flip_term));
      if (reference_valid3 === 1'b1) begin
        symbols_compared++;
        if (rot !== reference_rot)
          fail($sformatf("rot %h with valid3, release 1.3 gives %h", rot, reference_rot));
        if (ring !== reference_ring)
          fail($sformatf("ring %0d with valid3, release 1.3 gives %0d", ring, reference_ring));
      end
      if (reference_c2 != '0 || reference_c3 != '0 || reference_flip_term != '0)
        nonzero_compared++;

      for (int g = 0; g < GATES; g++) begin
        gate_edges_total[g] += gate_edges[g];
        gate_expected_total[g] += int'(enable[g]);
        if (gate_edges[g] != int'(enable[g]))
          fail($sformatf("%0d edges on the %s gate, enable %b", gate_edges[g], GATE_NAMES[g], enable[g]));
        if (!enable[g]) begin
          gate_closed[g]++;
          if (gated_state(g) !== state_before[g])
            fail($sformatf("%s registers changed behind a closed gate", GATE_NAMES[g]));
        end
      end
    end

    if (rst) begin
      valid_model = '0;
      started = 1'b1;
    end else begin
      valid_model = {valid_model[1], in_valid};
    end

    for (int g = 0; g < GATES; g++) begin
      state_before[g] = gated_state(g);
      gate_edges[g] = 0;
    end
  endtask

  // STIMULUS

  typedef enum {LONG_RUNS, SHORT_RUNS, SPARSE, RANDOM_VALID, ALL_VALID} pattern_t;
  typedef enum {NEAR_IDENTITY, RANDOM_COEF} coef_kind_t;

  function automatic bit chance_permille(int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic logic [11:0] coef_entry(coef_kind_t kind, bit diagonal);
    if (kind == RANDOM_COEF)
      return 12'($urandom);
    if (diagonal)
      return 12'(1024 + $signed($urandom_range(128)) - 64);
    return 12'($signed($urandom_range(256)) - 128);
  endfunction

  function automatic logic [107:0] coef_word(coef_kind_t kind);
    logic [107:0] word;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        word[36*i+12*j +: 12] = coef_entry(kind, i == j);
    return word;
  endfunction

  int reset_left = 0;
  int run_left = 0;
  bit symbol = 1'b0;

  function automatic bit next_valid(pattern_t pattern);
    case (pattern)
      RANDOM_VALID: return 1'($urandom_range(1));
      ALL_VALID:    return 1'b1;
      default: begin
        if (run_left == 0) begin
          symbol = !symbol;
          if (!symbol)
            run_left = $urandom_range(1, 20);
          else if (pattern == LONG_RUNS)
            run_left = $urandom_range(50, 400);
          else if (pattern == SHORT_RUNS)
            run_left = $urandom_range(1, 12);
          else
            run_left = 1;
        end
        run_left--;
        return symbol;
      end
    endcase
  endfunction

  // One cycle a loop: check what the last edge did, then drive the next cycle. lane_data changes
  // every cycle, also while data_valid is low. in_valid follows data_valid by one cycle and is
  // cleared by reset, as the top's register drives it.
  task automatic drive(int cycles, pattern_t pattern, coef_kind_t coef_kind, int coef_permille,
                       int limit_permille, int reset_permille);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_edge();

      in_valid = rst ? 1'b0 : data_valid;

      if (reset_left == 0 && chance_permille(reset_permille)) begin
        reset_left = $urandom_range(1, 3);
        resets++;
      end
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;

      data_valid = next_valid(pattern);
      if (data_valid)
        valid_in++;
      lane_data = 28'($urandom);
      if (chance_permille(coef_permille))
        coef = coef_word(coef_kind);
      if (chance_permille(limit_permille)) begin
        ring_low = 7'($urandom);
        ring_high = chance_permille(900) ? 7'(ring_low + $urandom_range(127 - ring_low)) : 7'($urandom);
      end
    end
  endtask

  task automatic run();
    $display("NOTE release 1.4 lane front against release 1.3, at least %0d compared cycles", MINIMUM_COMPARED);
    drive(4, ALL_VALID, NEAR_IDENTITY, 0, 0, 1000);
    reset_left = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      // runs and gaps, steady coefficients
      drive(8000, LONG_RUNS, NEAR_IDENTITY, 1, 2, 0);
      drive(8000, SHORT_RUNS, NEAR_IDENTITY, 1, 2, 0);
      drive(6000, SPARSE, NEAR_IDENTITY, 1, 2, 0);

      // coefficients and limits that change often
      drive(6000, RANDOM_VALID, NEAR_IDENTITY, 300, 50, 0);
      drive(6000, SHORT_RUNS, RANDOM_COEF, 300, 50, 0);
      drive(4000, ALL_VALID, RANDOM_COEF, 500, 100, 0);
      drive(4000, SPARSE, NEAR_IDENTITY, 1000, 200, 0);

      // resets in mid-run
      drive(8000, LONG_RUNS, NEAR_IDENTITY, 50, 20, 5);
      drive(6000, SHORT_RUNS, RANDOM_COEF, 100, 20, 10);
      drive(4000, RANDOM_VALID, NEAR_IDENTITY, 100, 20, 20);
      drive(4000, SPARSE, NEAR_IDENTITY, 100, 20, 10);
      reset_left = 0;
    end
    drive(1, ALL_VALID, NEAR_IDENTITY, 0, 0, 0);

    $display("NOTE %0d cycles, %0d resets, %0d symbols in, %0d compared cycles, %0d with valid3, %0d with a correlation or flip term",
             cycle, resets, valid_in, compared, symbols_compared, nonzero_compared);
    for (int g = 0; g < GATES; g++)
      $display("NOTE %s gate: %0d clock edges, %0d expected, closed in %0d cycles",
               GATE_NAMES[g], gate_edges_total[g], gate_expected_total[g], gate_closed[g]);

    if (compared < MINIMUM_COMPARED)
      fail($sformatf("%0d compared cycles, fewer than %0d", compared, MINIMUM_COMPARED));
    if (symbols_compared < MINIMUM_SYMBOLS)
      fail($sformatf("%0d cycles with valid3, fewer than %0d", symbols_compared, MINIMUM_SYMBOLS));
    if (nonzero_compared < MINIMUM_NONZERO)
      fail($sformatf("%0d cycles with a correlation or flip term, fewer than %0d", nonzero_compared, MINIMUM_NONZERO));
    for (int g = 0; g < GATES; g++)
      if (gate_closed[g] < MINIMUM_GATED || compared - gate_closed[g] < MINIMUM_GATED)
        fail($sformatf("the %s gate was closed in %0d of %0d cycles, too few of one kind", GATE_NAMES[g],
                       gate_closed[g], compared));

    if (errors == 0) begin
      $display("LANE FRONT PASS");
      $finish;
    end
    $display("LANE FRONT FAIL: %0d errors", errors);
    $fatal(1, "lane front test failed");
  endtask

  initial
    run();

  initial begin : watchdog
    #2000000;
    $display("ERROR watchdog: not finished after 2 ms");
    $fatal(1, "lane front test failed");
  end

endmodule
