`timescale 1ns/1ps

module frame_buffer_tb;

`ifndef FRAME_BUFFER_LANES
`define FRAME_BUFFER_LANES 6
`endif
  localparam int LANES = `FRAME_BUFFER_LANES;
  localparam int RAMS = LANES / 2;
  localparam int WIDTH = 16 * LANES;
  localparam int LATENCY = 259;              // input cycle n+M+29 to output cycle n+M+288
  localparam int FLAG_LATENCY = 258;         // flag_slot in cycle n+M+287
  localparam int STORED = 256;
  localparam int HISTORY = 1024;
  localparam int ROUNDS = 8;
  localparam int MINIMUM_WORDS = 80000;

  // PINS

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [WIDTH-1:0] soft_fields = '0;
  logic             valid = 1'b0;
  logic             slot = 1'b0;

  logic             flag_slot;
  logic [WIDTH-1:0] read_soft;
  logic             read_valid;
  logic             read_slot;

  svr_frame_buffer #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .soft_fields (soft_fields),
    .valid       (valid),
    .slot        (slot),
    .flag_slot   (flag_slot),
    .read_soft   (read_soft),
    .read_valid  (read_valid),
    .read_slot   (read_slot)
  );

  initial
    forever #0.5 clk = !clk;

  // RESULTS

  int errors = 0;
  int cycle = 0;
  int words_in = 0;
  int words_out = 0;
  int slots_out = 0;
  int resets = 0;
  int edges_seen [2][RAMS];
  int edges_expected [2][RAMS];
  int writes_expected = 0;
  int reads_expected = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // SRAM CLOCKS

  int ram_edges [2][RAMS];

  for (genvar b = 0; b < 2; b++) begin : g_bank_watch
    for (genvar j = 0; j < RAMS; j++) begin : g_ram_watch
      always @(posedge dut.g_bank[b].g_ram[j].u_ram.clk)
        ram_edges[b][j]++;
    end
  end

  // HISTORY
  // What each edge sampled, indexed by the number of the edge. Cycle n of the port comments is
  // sampled at edge n, so its word must be in the output registers after edge n+258.

  bit               sampled_valid [HISTORY];
  bit               sampled_slot [HISTORY];
  logic [WIDTH-1:0] sampled_word [HISTORY];
  int               last_reset = -1;          // last edge with rst high

  function automatic int at(int edge_number);
    return edge_number % HISTORY;
  endfunction

  // A cycle counts only if it was sampled after the last reset.
  function automatic bit valid_since_reset(int edge_number);
    return edge_number > last_reset && sampled_valid[at(edge_number)];
  endfunction

  function automatic bit slot_since_reset(int edge_number);
    return edge_number > last_reset && sampled_slot[at(edge_number)];
  endfunction

  // Called after each rising edge, while the pins still hold what that edge sampled.
  task automatic check_edge();
    int source;
    int write_bank;
    bit write_now;
    bit read_now;
    bit expected;

    cycle++;
    sampled_valid[at(cycle)] = valid;
    sampled_slot[at(cycle)] = slot;
    sampled_word[at(cycle)] = soft_fields;

    // The bank and access of this edge follow from the state after the edge before, so the last
    // reset is taken before this edge's rst.
    if (last_reset >= 0) begin
      write_bank = ((cycle - 1 - last_reset) / STORED) % 2;
      write_now = valid_since_reset(cycle - 1);
      read_now = valid_since_reset(cycle - 1 - STORED);
      writes_expected += write_now;
      reads_expected += read_now;
      for (int b = 0; b < 2; b++) begin
        expected = (b == write_bank) ? write_now : read_now;
        for (int j = 0; j < RAMS; j++) begin
          edges_seen[b][j] += ram_edges[b][j];
          edges_expected[b][j] += expected;
          if (ram_edges[b][j] != int'(expected))
            fail($sformatf("SRAM %0d of bank %0d clocked %0d times, expected %0d (%s bank)", j, b,
                           ram_edges[b][j], expected, (b == write_bank) ? "write" : "read"));
        end
      end
    end
    for (int b = 0; b < 2; b++)
      for (int j = 0; j < RAMS; j++)
        ram_edges[b][j] = 0;

    if (rst && last_reset != cycle - 1)
      resets++;
    if (rst)
      last_reset = cycle;
    if (valid && !rst)
      words_in++;

    // outputs
    if (last_reset >= 0) begin
      source = cycle + 1 - LATENCY;
      expected = valid_since_reset(source);
      if (read_valid !== expected)
        fail($sformatf("read_valid %b, expected %b from edge %0d", read_valid, expected, source));
      if (expected) begin
        words_out++;
        if (read_soft !== sampled_word[at(source)])
          fail($sformatf("read_soft %h, expected %h from edge %0d", read_soft, sampled_word[at(source)], source));
      end
      expected = slot_since_reset(source);
      slots_out += expected;
      if (read_slot !== expected)
        fail($sformatf("read_slot %b, expected %b from edge %0d", read_slot, expected, source));
      expected = slot_since_reset(cycle + 1 - FLAG_LATENCY);
      if (flag_slot !== expected)
        fail($sformatf("flag_slot %b, expected %b from edge %0d", flag_slot, expected, cycle + 1 - FLAG_LATENCY));
    end
  endtask

  // STIMULUS

  typedef enum {ALL_VALID, RANDOM_VALID, BURSTS, SPARSE} valid_kind_t;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(999) < 10 * percent;
  endfunction

  int run_left = 0;
  int reset_left = 0;
  int slot_count = 0;

  // Slots come every 256 cycles, but some are missing and extra ones fall in between.
  task automatic drive(int cycles, valid_kind_t valid_kind, int reset_per_mille);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      check_edge();

      if (reset_left == 0 && $urandom_range(999) < reset_per_mille)
        reset_left = $urandom_range(1, 4);
      rst = reset_left > 0;
      if (reset_left > 0)
        reset_left--;

      case (valid_kind)
        ALL_VALID:    valid = 1'b1;
        RANDOM_VALID: valid = chance(50);
        SPARSE:       valid = chance(5);
        default: begin
          if (run_left == 0) begin
            valid = !valid;
            run_left = valid ? $urandom_range(1, 300) : $urandom_range(1, 120);
          end
          run_left--;
        end
      endcase

      slot_count = (slot_count + 1) % STORED;
      slot = (slot_count == 0) ? !chance(15) : ($urandom_range(999) < 3);
      soft_fields = chance(2) ? '1 : random_word();
    end
  endtask

  // MAIN

  initial begin : main
    $display("NOTE %0d lanes, output %0d cycles after the input", LANES, LATENCY);
    drive(4, ALL_VALID, 1000);
    reset_left = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      drive(1500, ALL_VALID, 0);
      drive(3000, RANDOM_VALID, 0);
      drive(4000, BURSTS, 0);
      drive(1500, SPARSE, 0);

      // resets in mid-run, some closer than the latency
      drive(6000, BURSTS, 2);
      drive(4000, RANDOM_VALID, 4);
      drive(3000, ALL_VALID, 1);
      reset_left = 0;
      drive(1500, RANDOM_VALID, 0);
    end
    drive(1, ALL_VALID, 0);

    $display("NOTE %0d cycles, %0d resets, %0d valid words in, %0d compared out, %0d slots compared", cycle,
             resets, words_in, words_out, slots_out);
    $display("NOTE SRAM accesses expected: %0d writes and %0d reads", writes_expected, reads_expected);
    for (int b = 0; b < 2; b++)
      for (int j = 0; j < RAMS; j++) begin
        $display("NOTE SRAM %0d of bank %0d: %0d clock edges, %0d expected", j, b, edges_seen[b][j],
                 edges_expected[b][j]);
        if (edges_seen[b][j] != edges_expected[b][j])
          fail($sformatf("SRAM %0d of bank %0d: %0d clock edges, %0d expected", j, b, edges_seen[b][j],
                         edges_expected[b][j]));
      end
    if (words_out < MINIMUM_WORDS)
      fail($sformatf("%0d words compared, fewer than %0d", words_out, MINIMUM_WORDS));

    if (errors == 0) begin
      $display("FRAME BUFFER PASS");
      $finish;
    end
    $display("FRAME BUFFER FAIL: %0d errors", errors);
    $fatal(1, "frame buffer test failed");
  end

  initial begin : watchdog
    #1000000;
    $display("ERROR watchdog: not finished after 1 ms");
    $fatal(1, "frame buffer test failed");
  end

endmodule
