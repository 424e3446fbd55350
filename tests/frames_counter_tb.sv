`timescale 1ns/1ps

module frames_counter_tb;

  localparam int FRAME = 256;
  localparam logic [31:0] FRAMES_TOP = 32'hffff_ffff;
  localparam logic [31:0] COUNT_TOP = 32'h0000_ffff;

  // PINS

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         out_sof = 1'b0;
  logic [1:0]   pilot_signs = 2'd0;
  logic         flip_event = 1'b0;
  logic         settings_request = 1'b0;
  logic         status_request = 1'b0;
  logic         status_clear = 1'b0;

  logic         slot;
  logic [1:0]   offset;
  logic         aligned;
  logic [1:0]   handed_offset;
  logic [111:0] counts;
  logic [15:0]  frames_high;
  logic         stopped;
  logic         pilot_lost;
  logic         clear_counts;
  logic         settings_acknowledge;
  logic         need_settings;
  logic         status_acknowledge;
  logic [178:0] snapshot;
  logic [15:0]  frames_high_snapshot;
  logic         stopped_snapshot;
  logic         pilot_lost_snapshot;
  logic         track_en;
  logic         flip_en;
  logic [3:0]   gain_shift;
  logic [6:0]   ring_low;
  logic [6:0]   ring_high;

  svr_frame_track u_frame (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .out_sof       (out_sof),
    .u_first       (11'd0),
    .u_last        (11'd0),
    .pilot_signs   (pilot_signs),
    .flip_event    (flip_event),
    .clear_counts  (clear_counts),
    .flag_slot     (1'b0),
    .slot          (slot),
    .offset        (offset),
    .aligned       (aligned),
    .handed_offset (handed_offset),
    .counts        (counts),
    .frames_high   (frames_high),
    .stopped       (stopped),
    .pilot_lost    (pilot_lost)
  );

  svr_register_core u_core (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .settings_request     (settings_request),
    .settings_hold        (20'h0),
    .status_request       (status_request),
    .status_clear         (status_clear),
    .counts               (counts),
    .frames_high          (frames_high),
    .quaternion           (64'h0),
    .aligned              (aligned),
    .handed_offset        (handed_offset),
    .stopped              (stopped),
    .pilot_lost           (pilot_lost),
    .settings_acknowledge (settings_acknowledge),
    .need_settings        (need_settings),
    .status_acknowledge   (status_acknowledge),
    .snapshot             (snapshot),
    .frames_high_snapshot (frames_high_snapshot),
    .stopped_snapshot     (stopped_snapshot),
    .pilot_lost_snapshot  (pilot_lost_snapshot),
    .clear_counts         (clear_counts),
    .track_en             (track_en),
    .flip_en              (flip_en),
    .gain_shift           (gain_shift),
    .ring_low             (ring_low),
    .ring_high            (ring_high)
  );

  initial
    forever #0.5 clk = !clk;

  // RESULTS

  int    errors = 0;
  string first_error = "";
  int    cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("FRAMES COUNTER PASS");
      $finish;
    end
    $display("FRAMES COUNTER FAIL: %0d errors, first: %s", errors, first_error);
    $fatal(1, "frames counter test failed");
  endtask

  always @(posedge clk)
    cycle++;

  // COUNTER VALUES

  function automatic logic [31:0] count_now(int i);
    if (i == 0)
      return {frames_high, counts[15:0]};
    return {16'h0, counts[16*i +: 16]};
  endfunction

  function automatic logic [31:0] count_read(int i);
    if (i == 0)
      return {frames_high_snapshot, snapshot[15:0]};
    return {16'h0, snapshot[16*i +: 16]};
  endfunction

  function automatic logic [31:0] count_top(int i);
    return (i == 0) ? FRAMES_TOP : COUNT_TOP;
  endfunction

  function automatic string count_name(int i);
    string names [7] = '{"FRAMES", "SLIPS", "LARGE_CHANGES", "OFFSLOT_PILOTS", "MISSING_PILOTS", "REALIGNS", "FLIPS"};
    return names[i];
  endfunction

  // STEP WATCH
  // From one cycle to the next a counter holds, steps by one below its top, or is cleared.
  // Events that meet a counter at its top are counted, to show that the stop was reached.

  bit          watch_on = 1'b0;
  bit          watch_before = 1'b0;
  bit          clear_before = 1'b0;
  logic [31:0] value_before [7];
  logic [6:0]  events_before;
  int          held [7];
  int          slot_cycle = -1;              // last cycle with slot high
  int          snapshot_cycle = -1;          // last cycle whose edge took a snapshot

  always @(negedge clk) begin : watch
    logic [31:0] value;
    if (watch_on && watch_before) begin
      for (int i = 0; i < 7; i++) begin
        value = count_now(i);
        if (clear_before) begin
          if (value !== 32'h0)
            fail($sformatf("%s reads %h after CLEAR_COUNTS", count_name(i), value));
        end else if (value_before[i] === count_top(i)) begin
          if (value !== count_top(i))
            fail($sformatf("%s left its top %h for %h", count_name(i), count_top(i), value));
          if (events_before[i])
            held[i]++;
        end else if (value !== value_before[i] && value !== value_before[i] + 32'd1) begin
          fail($sformatf("%s stepped from %h to %h", count_name(i), value_before[i], value));
        end
      end
    end
    for (int i = 0; i < 7; i++)
      value_before[i] = count_now(i);
    events_before = u_frame.events;
    clear_before = clear_counts;
    watch_before = watch_on;
    if (slot)
      slot_cycle = cycle;
    if (u_core.snapshot_take)
      snapshot_cycle = cycle;
  end

  // SEQUENCING

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic until_cycle(int target);
    @(negedge clk);
    if (cycle > target)
      fail($sformatf("late for cycle %0d", target));
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic next_slot();
    int from;
    from = slot_cycle;
    for (int i = 0; i <= FRAME && slot_cycle == from; i++)
      @(negedge clk);
    if (slot_cycle == from)
      fail("no slot for a frame");
  endtask

  // Loads the counters between two events. The always_ff keeps a released value until it next
  // assigns the counter.
  logic [111:0] load_counts;
  logic [15:0]  load_high;

  task automatic load(logic [31:0] frames, logic [15:0] others);
    @(negedge clk);
    watch_on = 1'b0;
    load_counts = {{6{others}}, frames[15:0]};
    load_high = frames[31:16];
    force u_frame.counts = load_counts;
    force u_frame.frames_high = load_high;
    @(negedge clk);
    release u_frame.counts;
    release u_frame.frames_high;
    @(negedge clk);
    if (count_now(0) !== frames || counts[111:16] !== {6{others}})
      fail($sformatf("load of %h and %h gave FRAMES %h, counts %h", frames, others, count_now(0), counts));
    watch_on = 1'b1;
  endtask

  // Loads one counter, and the others with zero.
  task automatic load_one(int i, logic [31:0] value);
    @(negedge clk);
    watch_on = 1'b0;
    load_counts = '0;
    load_counts[16*i +: 16] = value[15:0];
    load_high = (i == 0) ? value[31:16] : 16'h0;
    force u_frame.counts = load_counts;
    force u_frame.frames_high = load_high;
    @(negedge clk);
    release u_frame.counts;
    release u_frame.frames_high;
    @(negedge clk);
    if (count_now(i) !== value)
      fail($sformatf("load of %h gave %s %h", value, count_name(i), count_now(i)));
    watch_on = 1'b1;
  endtask

  // One status access as the register port makes it. Returns the cycle whose edge took the
  // snapshot, -1 if none did.
  task automatic status_access(bit clear, output int taken);
    int waited;
    @(negedge clk);
    snapshot_cycle = -1;
    status_clear = clear;
    status_request = 1'b1;
    waited = 0;
    while (!status_acknowledge && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    taken = snapshot_cycle;
    if (!status_acknowledge)
      fail("no status_acknowledge");
    status_request = 1'b0;
    waited = 0;
    while (status_acknowledge && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    status_clear = 1'b0;
  endtask

  task automatic expect_read(int i, logic [31:0] expected, string when);
    int taken;
    status_access(1'b0, taken);
    if (count_read(i) !== expected)
      fail($sformatf("%s reads %h %s, expected %h", count_name(i), count_read(i), when, expected));
  endtask

  // STOPS
  // Pilots alternately 256 and 100 cycles apart, after an off-slot one, so that every pair
  // is an off-slot pilot and a realignment with a slot without a pilot between them. The pilot
  // quadrant steps by one and two turns in turn, so the realignments count as slips and as large
  // changes alternately.

  // Stops early once counter until_top, if not negative, is at its top.
  task automatic event_pulses(int pulses, int until_top);
    int pilot_at;
    int quadrant;

    pilot_at = slot_cycle + 50;
    quadrant = 0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (until_top >= 0 && count_now(until_top) === count_top(until_top))
        return;
      if (pulse % 2 == 1)
        quadrant = (quadrant + ((pulse % 4 == 1) ? 1 : 2)) % 4;
      until_cycle(pilot_at);
      pilot_signs = {quadrant[1] ^ quadrant[0], quadrant[1]};
      out_sof = 1'b1;
      @(negedge clk);
      out_sof = 1'b0;
      pilot_at += (pulse % 2 == 0) ? FRAME : 100;
      for (int flip = 0; flip < 3; flip++) begin
        wait_cycles(30);
        flip_event = 1'b1;
        @(negedge clk);
        flip_event = 1'b0;
      end
    end
  endtask

  task automatic run_stops();
    load(FRAMES_TOP - 32'd3, 16'hfffd);
    for (int i = 0; i < 7; i++)
      held[i] = 0;
    event_pulses(32, -1);
    wait_cycles(FRAME + 4);

    for (int i = 0; i < 7; i++) begin
      if (count_now(i) !== count_top(i))
        fail($sformatf("%s at %h, expected its top %h", count_name(i), count_now(i), count_top(i)));
      if (held[i] < 2)
        fail($sformatf("%s met only %0d events at its top", count_name(i), held[i]));
      expect_read(i, count_top(i), "at the top");
    end
    $display("NOTE events held at the top: FRAMES %0d, SLIPS %0d, LARGE_CHANGES %0d, OFFSLOT_PILOTS %0d, MISSING_PILOTS %0d, REALIGNS %0d, FLIPS %0d",
             held[0], held[1], held[2], held[3], held[4], held[5], held[6]);
  endtask

  // CLEAR

  task automatic run_clear();
    int taken;

    // every bit of both halves set, then cleared away from a slot
    next_slot();
    load(32'ha5a5_5a5a, 16'h5a5a);
    wait_cycles(20);
    status_access(1'b1, taken);
    if (count_now(0) !== 32'h0 || frames_high !== 16'h0 || counts !== '0)
      fail($sformatf("CLEAR_COUNTS left FRAMES %h, counts %h", count_now(0), counts));
    if (count_read(0) !== 32'ha5a5_5a5a)
      fail($sformatf("snapshot of CLEAR_COUNTS holds FRAMES %h, expected %h", count_read(0), 32'ha5a5_5a5a));
    expect_read(0, 32'h0, "after CLEAR_COUNTS");

    // counting starts again from zero after a clear at the top
    load(FRAMES_TOP - 32'd1, 16'h0);
    next_slot();
    next_slot();
    wait_cycles(2);
    if (count_now(0) !== FRAMES_TOP)
      fail($sformatf("FRAMES at %h, expected %h", count_now(0), FRAMES_TOP));
    status_access(1'b1, taken);
    next_slot();
    wait_cycles(2);
    if (count_now(0) !== 32'h1)
      fail($sformatf("FRAMES at %h one slot after a clear at the top, expected 1", count_now(0)));
  endtask

  // SNAPSHOT AGAINST THE CARRY
  // The request is raised so that the snapshot falls from two cycles before to two cycles after
  // the slot that carries FRAMES from 0x____ffff into its high half. Where both meet, the
  // snapshot holds the count before the slot.

  int latency;                                 // request raised to the cycle of the snapshot

  task automatic measure_latency();
    int raised;
    int taken;
    @(negedge clk);
    raised = cycle + 1;
    status_access(1'b0, taken);
    latency = taken - raised;
    $display("NOTE snapshot %0d cycles after the request", latency);
    if (taken < 0 || latency < 0 || latency > 6)
      fail($sformatf("snapshot taken at cycle %0d for a request at %0d", taken, raised));
  endtask

  task automatic run_carry();
    logic [15:0] high;
    logic [31:0] uncarried;
    logic [31:0] carried;
    logic [31:0] expected;
    int taken;
    int slot_at;
    int met;

    measure_latency();
    met = 0;
    for (int shift = -2; shift <= 2; shift++) begin
      high = 16'h7ffd + 16'(shift + 2) * 16'h1111;
      uncarried = {high, 16'hffff};
      carried = {high + 16'd1, 16'h0};
      next_slot();
      slot_at = slot_cycle + FRAME;
      load(uncarried, 16'h0);
      until_cycle(slot_at - latency + shift - 1);
      status_access(1'b0, taken);
      if (taken == slot_at)
        met++;
      expected = (taken <= slot_at) ? uncarried : carried;
      if (count_read(0) !== expected)
        fail($sformatf("snapshot at cycle %0d, slot at %0d: FRAMES reads %h, expected %h", taken, slot_at,
                       count_read(0), expected));

      // the count goes on from the carry
      while (cycle <= slot_at)
        @(negedge clk);
      if (count_now(0) !== carried)
        fail($sformatf("FRAMES at %h after the carry, expected %h", count_now(0), carried));
      next_slot();
      wait_cycles(2);
      expect_read(0, carried + 32'd1, "one slot after the carry");
    end
    if (met != 1)
      fail($sformatf("the snapshot met the carrying slot %0d times, expected once", met));

    // a clear in the cycle of the carrying slot: cleared, and the slot not counted
    next_slot();
    slot_at = slot_cycle + FRAME;
    load(32'h1234_ffff, 16'h0);
    until_cycle(slot_at - latency - 1);
    status_access(1'b1, taken);
    if (taken != slot_at)
      fail($sformatf("clear at cycle %0d, slot at %0d", taken, slot_at));
    if (count_now(0) !== 32'h0)
      fail($sformatf("FRAMES at %h after a clear in the cycle of a slot", count_now(0)));
  endtask

  // STOPPED
  // Each counter in turn is loaded one below its top after a clear, with the others at zero, and
  // the event pulses run until it stops. STOPPED must read 0 before and 1 after, and 0 after a
  // clear.

  task automatic expect_stopped(bit expected, string when);
    int taken;
    status_access(1'b0, taken);
    if (stopped_snapshot !== expected || stopped !== expected)
      fail($sformatf("STOPPED reads %b (flag %b) %s, expected %b", stopped_snapshot, stopped, when, expected));
  endtask

  task automatic run_stopped();
    int taken;

    for (int i = 0; i < 7; i++) begin
      status_access(1'b1, taken);
      next_slot();
      load_one(i, count_top(i) - 32'd1);
      expect_stopped(1'b0, $sformatf("with %s one below its top", count_name(i)));
      event_pulses(32, i);
      wait_cycles(2);
      if (count_now(i) !== count_top(i))
        fail($sformatf("%s at %h after the event pulses, expected its top", count_name(i), count_now(i)));
      for (int j = 0; j < 7; j++)
        if (j != i && count_now(j) === count_top(j))
          fail($sformatf("%s at its top while %s was brought there", count_name(j), count_name(i)));
      expect_stopped(1'b1, $sformatf("with %s at its top", count_name(i)));
      if (count_read(i) !== count_top(i))
        fail($sformatf("%s reads %h with STOPPED, expected its top", count_name(i), count_read(i)));
    end
    status_access(1'b1, taken);
    expect_stopped(1'b0, "after CLEAR_COUNTS");
  endtask

  // PILOT LOSS
  // Slots are driven one at a time, with or without a pilot, and PILOT_LOST is read through the
  // snapshot. The record of the last slot is internal and is looked at directly.

  task automatic drive_slot(bit with_pilot);
    int slot_at;
    slot_at = slot_cycle + FRAME;
    until_cycle(slot_at);
    out_sof = with_pilot;
    @(negedge clk);
    out_sof = 1'b0;
    if (slot_cycle != slot_at)
      fail($sformatf("no slot at cycle %0d", slot_at));
  endtask

  task automatic expect_lost(bit expected, string when);
    int taken;
    status_access(1'b0, taken);
    if (pilot_lost_snapshot !== expected || pilot_lost !== expected)
      fail($sformatf("PILOT_LOST reads %b (flag %b) %s, expected %b", pilot_lost_snapshot, pilot_lost, when,
                     expected));
  endtask

  task automatic expect_record(bit expected, string when);
    if (u_frame.last_slot_missing !== expected)
      fail($sformatf("record of the last slot %b %s, expected %b", u_frame.last_slot_missing, when, expected));
  endtask

  task automatic run_pilot_loss();
    int taken;
    int slot_at;
    int realigned;
    logic [15:0] realigns;

    // idle slots have no pilot, and a clear keeps the record of the last one
    next_slot();
    next_slot();
    expect_lost(1'b1, "after idle slots");
    status_access(1'b1, taken);
    expect_lost(1'b0, "after CLEAR_COUNTS");
    expect_record(1'b1, "after CLEAR_COUNTS");
    drive_slot(1'b0);
    expect_lost(1'b1, "after a clear between two slots without pilots");

    // a pilot between two slots without one
    status_access(1'b1, taken);
    drive_slot(1'b1);
    expect_record(1'b0, "after a pilot");
    drive_slot(1'b0);
    drive_slot(1'b1);
    drive_slot(1'b0);
    expect_lost(1'b0, "with pilots between slots without one");
    drive_slot(1'b0);
    expect_lost(1'b1, "after two slots in a row without pilots");

    // a realignment between two slots without pilots
    status_access(1'b1, taken);
    drive_slot(1'b1);
    realigns = counts[95:80];
    until_cycle(slot_cycle + 50);
    out_sof = 1'b1;
    @(negedge clk);
    out_sof = 1'b0;
    drive_slot(1'b0);
    realigned = slot_cycle + 50;
    until_cycle(realigned);
    out_sof = 1'b1;
    @(negedge clk);
    out_sof = 1'b0;
    if (slot_cycle != realigned || counts[95:80] !== realigns + 16'd1)
      fail($sformatf("no realignment at cycle %0d", realigned));
    expect_record(1'b0, "after a realignment");
    drive_slot(1'b0);
    expect_lost(1'b0, "after a realignment between slots without pilots");

    // CLEAR_COUNTS one cycle before, in and one cycle after the slot that sets PILOT_LOST
    for (int shift = -1; shift <= 1; shift++) begin
      status_access(1'b1, taken);
      expect_record(1'b1, "before the slot");
      slot_at = slot_cycle + FRAME;
      until_cycle(slot_at - latency + shift - 1);
      status_access(1'b1, taken);
      if (taken != slot_at + shift)
        fail($sformatf("clear at cycle %0d, slot at %0d", taken, slot_at));
      expect_lost(shift < 0, $sformatf("after a clear %0d cycles from the slot", shift));
      expect_record(1'b1, "after the slot");
    end

    // a core reset clears PILOT_LOST and the record, and the first pilot after it aligns
    drive_slot(1'b0);
    if (pilot_lost !== 1'b1)
      fail("PILOT_LOST not set before the core reset");
    watch_on = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(3);
    rst = 1'b0;
    wait_cycles(2);
    if (pilot_lost !== 1'b0 || stopped !== 1'b0)
      fail($sformatf("PILOT_LOST %b, STOPPED %b after a core reset", pilot_lost, stopped));
    expect_record(1'b0, "after a core reset");
    watch_on = 1'b1;
    out_sof = 1'b1;
    @(negedge clk);
    out_sof = 1'b0;
    wait_cycles(2);
    if (!aligned)
      fail("not aligned by the first pilot after the core reset");
    drive_slot(1'b0);
    if (pilot_lost !== 1'b0)
      fail("PILOT_LOST set by the first slot without a pilot after a core reset");
    drive_slot(1'b0);
    if (pilot_lost !== 1'b1)
      fail("PILOT_LOST not set by the second slot without a pilot after a core reset");
  endtask

  // CORE RESET
  // Every counter holds a value away from any event, and a core reset of a few cycles with no
  // event in it must still clear them all, so the reset has to open the counters' clock gate.

  task automatic run_reset();
    next_slot();
    load(32'h5a5a_a5a5, 16'ha5a5);
    wait_cycles(20);
    watch_on = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(3);
    if (u_frame.events !== '0)
      fail($sformatf("events %b during the core reset", u_frame.events));
    rst = 1'b0;
    wait_cycles(2);
    if (count_now(0) !== 32'h0 || counts !== '0)
      fail($sformatf("FRAMES %h, counts %h after a core reset", count_now(0), counts));
  endtask

  // MAIN

  initial begin : main
    // reset, then the settings copied once, which lets status accesses through
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(4);
    settings_request = 1'b1;
    while (!settings_acknowledge)
      @(negedge clk);
    settings_request = 1'b0;
    wait_cycles(4);
    if (need_settings)
      fail("need_settings still set after a transfer");
    watch_on = 1'b1;

    // the first pilot aligns the frame
    out_sof = 1'b1;
    @(negedge clk);
    out_sof = 1'b0;
    wait_cycles(2);
    if (!aligned || count_now(0) !== 32'h1)
      fail($sformatf("aligned %b, FRAMES %h after the first pilot", aligned, count_now(0)));

    run_stops();
    run_clear();
    run_carry();
    run_stopped();
    run_pilot_loss();
    run_reset();
    finish_run();
  end

  initial begin : watchdog
    #1000000;
    fail("watchdog: not finished after 1 ms");
    finish_run();
  end

endmodule
