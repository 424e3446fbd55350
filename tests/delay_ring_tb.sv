`timescale 1ns/1ps

module delay_ring_case #(
  parameter int WIDTH = 20,
  parameter int BANKS = 4,
  parameter int STAGES = 2,
  parameter bit AHEAD = 1'b1,
  parameter bit TAKE_GATED = 1'b1,
  parameter int ROUNDS = 5,
  parameter int MINIMUM_COMPARED = 50000
) (
  input  logic clk,
  output bit   done,
  output int   errors,
  output int   compared
);

  localparam int DEPTH = BANKS * STAGES + (AHEAD ? 0 : 1);   // in_word to out_word, in cycles
  localparam int LINE = DEPTH - 1;

  // PINS

  logic              rst = 1'b1;
  logic [STAGES-1:0] stage_load = '0;
  logic              take = 1'b0;
  logic              take_pin;       // the output register loads every cycle without TAKE_GATED
  logic              clear = 1'b0;
  logic [WIDTH-1:0]  in_word = '0;
  logic [WIDTH-1:0]  out_word;

  svr_delay_ring #(
    .WIDTH  (WIDTH),
    .BANKS  (BANKS),
    .STAGES (STAGES),
    .AHEAD  (AHEAD),
    .TAKE_GATED (TAKE_GATED)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .stage_load (stage_load),
    .take       (take_pin),
    .clear      (clear),
    .in_word    (in_word),
    .out_word   (out_word)
  );

  // RESULTS

  int cycle = 0;
  int data_compared = 0;
  int clear_compared = 0;
  int hold_compared = 0;
  int gate_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR banks %0d stages %0d ahead %0d width %0d cycle %0d: %s", BANKS, STAGES, AHEAD, WIDTH,
               cycle, message);
  endfunction

  // GATE ACTIVITY
  // Each edge shifts one bank, so stage s is clocked in one bank where stage_load[s] is high and
  // in none otherwise. The output register is clocked only on take.

  int stage_edges [STAGES];
  int out_edges = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_watch
    for (genvar s = 0; s < STAGES; s++) begin : g_stage_watch
      always @(posedge dut.g_bank[b].g_stage[s].stage_clock)
        stage_edges[s]++;
    end
  end

  assign take_pin = TAKE_GATED ? take : 1'b1;

  if (TAKE_GATED) begin : g_out_watch
    always @(posedge dut.g_out_gated.out_clock)
      out_edges++;
  end

  // REFERENCE
  // A plain shift register of DEPTH-1 words, each with a flag that says whether the word is
  // defined. A word is defined once stage 0 has loaded it, and stays so only if every later stage
  // loads it, which happens s*BANKS edges after stage 0. A reset drops every flag.

  logic [WIDTH-1:0] line [LINE];
  bit               line_known [LINE];
  logic [WIDTH-1:0] out_before;
  bit               started = 1'b0;

  // Called after each rising edge, while the pins still hold what that edge sampled.
  task automatic check_edge();
    bit compared_now;

    cycle++;
    compared_now = 1'b0;

    if (started) begin
      if (take_pin && clear) begin
        clear_compared++;
        compared_now = 1'b1;
        if (out_word !== '0)
          fail($sformatf("out_word %h after a clear, expected zero", out_word));
      end else if (take_pin && line_known[LINE-1]) begin
        data_compared++;
        compared_now = 1'b1;
        if (out_word !== line[LINE-1])
          fail($sformatf("out_word %h, expected %h", out_word, line[LINE-1]));
      end else if (!take_pin) begin
        hold_compared++;
        compared_now = 1'b1;
        if (out_word !== out_before)
          fail($sformatf("out_word %h without take, held %h before", out_word, out_before));
      end

      gate_checked++;
      for (int s = 0; s < STAGES; s++)
        if (stage_edges[s] != int'(stage_load[s]))
          fail($sformatf("%0d clock edges on stage %0d with stage_load %b", stage_edges[s], s, stage_load));
      if (TAKE_GATED && out_edges != int'(take_pin))
        fail($sformatf("%0d output clock edges with take %b", out_edges, take_pin));
    end
    if (compared_now)
      compared++;

    for (int i = LINE - 1; i > 0; i--) begin
      line[i] = line[i-1];
      line_known[i] = line_known[i-1];
    end
    line[0] = in_word;
    line_known[0] = 1'b1;
    for (int s = 0; s < STAGES; s++)
      if (!stage_load[s])
        line_known[s*BANKS] = 1'b0;
    if (rst) begin
      for (int i = 0; i < LINE; i++)
        line_known[i] = 1'b0;
      started = 1'b1;
    end

    out_before = out_word;
    for (int s = 0; s < STAGES; s++)
      stage_edges[s] = 0;
    out_edges = 0;
  endtask

  // STIMULUS

  typedef enum {RANDOM_WORDS, ALL_ONES, ALTERNATE_ONES} word_kind_t;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  int reset_left = 0;

  // One cycle a loop: check what the last edge did, then drive the next cycle. Each stage loads
  // on its own draw, so a word is defined only where all of them loaded it.
  task automatic drive(int cycles, int load_percent, int take_percent, int clear_percent,
                       int reset_percent, word_kind_t word_kind);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_edge();

      if (reset_left == 0 && chance(reset_percent))
        reset_left = $urandom_range(1, 3);
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;

      for (int s = 0; s < STAGES; s++)
        stage_load[s] = chance(load_percent);
      take = chance(take_percent);
      clear = chance(clear_percent);
      case (word_kind)
        ALL_ONES:       in_word = '1;
        ALTERNATE_ONES: in_word = (n % 2 == 0) ? '1 : '0;
        default:        in_word = random_word();
      endcase
    end
  endtask

  // Valid cycles in runs with gaps. Stage s loads with the valid flag of the word it moves, and
  // the output takes the flag DEPTH-1 cycles later, as the phase lane drives the ring.
  task automatic drive_lane(int cycles, int reset_percent);
    bit valid_line [LINE];
    int run_left = 0;
    bit valid = 1'b0;

    for (int i = 0; i < LINE; i++)
      valid_line[i] = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_edge();

      if (reset_left == 0 && chance(reset_percent))
        reset_left = $urandom_range(1, 3);
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;

      if (run_left == 0) begin
        valid = !valid;
        run_left = $urandom_range(1, valid ? 40 : 12);
      end
      run_left--;
      stage_load[0] = valid;
      for (int s = 1; s < STAGES; s++)
        stage_load[s] = valid_line[s*BANKS-1];
      take = valid_line[LINE-1];
      for (int i = LINE - 1; i > 0; i--)
        valid_line[i] = valid_line[i-1];
      valid_line[0] = valid;
      clear = 1'b0;
      in_word = random_word();
    end
  endtask

  task automatic run();
    drive(3, 0, 0, 0, 100, RANDOM_WORDS);
    reset_left = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      // steady line, and the start-up clear of the window
      drive(4 * DEPTH + 400, 100, 100, 0, 0, RANDOM_WORDS);
      drive(2 * DEPTH, 100, 100, 100, 0, RANDOM_WORDS);
      drive(400, 100, 100, 0, 0, RANDOM_WORDS);

      // random loads, take and clear
      drive(1500, 80, 50, 20, 0, RANDOM_WORDS);
      drive(1500, 95, 90, 5, 0, RANDOM_WORDS);
      drive(1000, 30, 90, 10, 0, RANDOM_WORDS);
      drive(1000, 90, 15, 10, 0, RANDOM_WORDS);
      drive(1000, 90, 70, 50, 0, RANDOM_WORDS);

      // all ones, on the word and on the controls
      drive(300, 100, 100, 0, 0, ALL_ONES);
      drive(300, 100, 100, 0, 0, ALTERNATE_ONES);
      drive(600, 80, 60, 20, 0, ALL_ONES);
      drive(200, 100, 100, 100, 0, ALL_ONES);
      drive(300, 100, 100, 0, 0, RANDOM_WORDS);

      // resets in mid-run
      drive(3000, 90, 70, 10, 3, RANDOM_WORDS);
      drive(2000, 100, 100, 0, 2, RANDOM_WORDS);
      drive(1000, 90, 80, 5, 10, ALTERNATE_ONES);
      reset_left = 0;

      // valid with gaps, with and without resets
      drive_lane(3000, 0);
      drive_lane(2000, 2);
      reset_left = 0;
    end
    drive(1, 0, 0, 0, 0, RANDOM_WORDS);

    $display("NOTE banks %0d stages %0d ahead %0d width %0d: delay %0d, %0d cycles, %0d compared (data %0d, clear %0d, hold %0d), gates %0d",
             BANKS, STAGES, AHEAD, WIDTH, DEPTH, cycle, compared, data_compared, clear_compared, hold_compared,
             gate_checked);
    if (compared < MINIMUM_COMPARED)
      fail($sformatf("%0d compared cycles, fewer than %0d", compared, MINIMUM_COMPARED));
    if (data_compared == 0 || clear_compared == 0 || (TAKE_GATED && hold_compared == 0))
      fail("a kind of comparison was never made");
    done = 1'b1;
  endtask

  initial
    run();

endmodule

module delay_ring_tb;

  localparam int CASES = 14;
  localparam int MINIMUM_COMPARED = 700000;

  logic clk = 1'b0;

  initial
    forever #0.5 clk = !clk;

  bit done [CASES];
  int errors [CASES];
  int compared [CASES];

  // CASES
  // The rings of the phase lane at 6, 8, 10 and 12 lanes (delays of 24, 23, 22 and 21 cycles), of
  // the window at the same lane counts, its total ring on the bare clock, then the smallest rings
  // and wider ones with and without AHEAD.

  delay_ring_case #(.WIDTH(20), .BANKS(6),  .STAGES(4),  .AHEAD(1'b1)) u_field        (.clk(clk), .done(done[0]),  .errors(errors[0]),  .compared(compared[0]));
  delay_ring_case #(.WIDTH(20), .BANKS(23), .STAGES(1),  .AHEAD(1'b1)) u_field_8      (.clk(clk), .done(done[1]),  .errors(errors[1]),  .compared(compared[1]));
  delay_ring_case #(.WIDTH(20), .BANKS(2),  .STAGES(11), .AHEAD(1'b1)) u_field_10     (.clk(clk), .done(done[2]),  .errors(errors[2]),  .compared(compared[2]));
  delay_ring_case #(.WIDTH(20), .BANKS(3),  .STAGES(7),  .AHEAD(1'b1)) u_field_12     (.clk(clk), .done(done[3]),  .errors(errors[3]),  .compared(compared[3]));
  delay_ring_case #(.WIDTH(15), .BANKS(3),  .STAGES(3),  .AHEAD(1'b0), .TAKE_GATED(1'b0)) u_total (.clk(clk), .done(done[4]), .errors(errors[4]), .compared(compared[4]));
  delay_ring_case #(.WIDTH(75), .BANKS(3),  .STAGES(3),  .AHEAD(1'b0)) u_past         (.clk(clk), .done(done[5]),  .errors(errors[5]),  .compared(compared[5]));
  delay_ring_case #(.WIDTH(75), .BANKS(7),  .STAGES(1),  .AHEAD(1'b0)) u_past_8       (.clk(clk), .done(done[6]),  .errors(errors[6]),  .compared(compared[6]));
  delay_ring_case #(.WIDTH(75), .BANKS(5),  .STAGES(1),  .AHEAD(1'b0)) u_past_10      (.clk(clk), .done(done[7]),  .errors(errors[7]),  .compared(compared[7]));
  delay_ring_case #(.WIDTH(75), .BANKS(3),  .STAGES(1),  .AHEAD(1'b0)) u_past_12      (.clk(clk), .done(done[8]),  .errors(errors[8]),  .compared(compared[8]));
  delay_ring_case #(.WIDTH(1),  .BANKS(2),  .STAGES(1),  .AHEAD(1'b1)) u_small        (.clk(clk), .done(done[9]),  .errors(errors[9]),  .compared(compared[9]));
  delay_ring_case #(.WIDTH(1),  .BANKS(2),  .STAGES(1),  .AHEAD(1'b0)) u_small_late   (.clk(clk), .done(done[10]), .errors(errors[10]), .compared(compared[10]));
  delay_ring_case #(.WIDTH(33), .BANKS(8),  .STAGES(3),  .AHEAD(1'b1)) u_wide         (.clk(clk), .done(done[11]), .errors(errors[11]), .compared(compared[11]));
  delay_ring_case #(.WIDTH(33), .BANKS(5),  .STAGES(2),  .AHEAD(1'b0)) u_wide_late    (.clk(clk), .done(done[12]), .errors(errors[12]), .compared(compared[12]));
  delay_ring_case #(.WIDTH(22), .BANKS(7),  .STAGES(1),  .AHEAD(1'b0), .TAKE_GATED(1'b0)) u_free_late (.clk(clk), .done(done[13]), .errors(errors[13]), .compared(compared[13]));

  // MAIN

  initial begin : main
    int error_total;
    int compared_total;
    bit all_done;

    $display("NOTE %0d cases, at least %0d compared cycles", CASES, MINIMUM_COMPARED);
    all_done = 1'b0;
    while (!all_done) begin
      @(posedge clk);
      all_done = 1'b1;
      for (int i = 0; i < CASES; i++)
        all_done &= done[i];
    end

    error_total = 0;
    compared_total = 0;
    for (int i = 0; i < CASES; i++) begin
      error_total += errors[i];
      compared_total += compared[i];
    end
    $display("NOTE %0d cases, %0d compared cycles in all", CASES, compared_total);
    if (compared_total < MINIMUM_COMPARED) begin
      $display("ERROR %0d compared cycles, fewer than %0d", compared_total, MINIMUM_COMPARED);
      error_total++;
    end
    if (error_total == 0) begin
      $display("DELAY RING PASS");
      $finish;
    end
    $display("DELAY RING FAIL: %0d errors", error_total);
    $fatal(1, "delay ring test failed");
  end

  initial begin : watchdog
    #1000000;
    $display("ERROR watchdog: not finished after 1 ms");
    $fatal(1, "delay ring test failed");
  end

endmodule
