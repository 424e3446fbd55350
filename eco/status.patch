diff --git a/model/model_runs_tb.sv b/model/model_runs_tb.sv
index 882d5a0..b3cd4e9 100644
--- a/model/model_runs_tb.sv
+++ b/model/model_runs_tb.sv
@@ -40,6 +40,8 @@ module model_runs_tb #(
   logic [63:0] quaternion;
   logic aligned;
   logic [1:0] offset;
+  logic stopped;
+  logic pilot_lost;
 
   always #1 clk = !clk;
 
diff --git a/model/santolina_svr_model.sv b/model/santolina_svr_model.sv
index 4393588..ec80e5a 100644
--- a/model/santolina_svr_model.sv
+++ b/model/santolina_svr_model.sv
@@ -30,7 +30,9 @@ module santolina_svr_model #(
   output logic [15:0]           count_flips,
   output logic [63:0]           quaternion,
   output logic                  aligned,
-  output logic [1:0]            offset
+  output logic [1:0]            offset,
+  output logic                  stopped,
+  output logic                  pilot_lost
 );
 
   localparam int LATENCY = 292 + M;
@@ -234,6 +236,9 @@ module santolina_svr_model #(
   int quadrant_last;                    // Qc of the last symbol handed out
   longint counter [7];                  // frames, slips, large, offslot, missing, realigns, flips
   bit event_flag [7];
+  bit last_slot_missing;
+  bit lost_event;                       // a slot without a pilot after another one
+  bit lost;                             // PILOT_LOST
 
   localparam int FRAMES = 0;
   localparam int SLIPS = 1;
@@ -247,6 +252,13 @@ module santolina_svr_model #(
     return (i == FRAMES) ? 64'hffff_ffff : 64'hffff;
   endfunction
 
+  function automatic bit counter_stopped();
+    for (int i = 0; i < 7; i++)
+      if (counter[i] == counter_top(i))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // HISTORY ACCESS
 
   function automatic int slot_of(int n);
@@ -316,6 +328,8 @@ module santolina_svr_model #(
     quadrant_last = 0;
     for (int i = 0; i < 7; i++)
       counter[i] = 0;
+    last_slot_missing = 1'b0;
+    lost = 1'b0;
   endtask
 
   // DEROTATOR, RING, CORRELATION, FOURTH POWER
@@ -606,6 +620,13 @@ module santolina_svr_model #(
     if (slot && pilot)
       offslot_seen = 1'b0;
 
+    if (event_flag[MISSING]) begin
+      lost_event = last_slot_missing;
+      last_slot_missing = 1'b1;
+    end else if (slot && pilot) begin
+      last_slot_missing = 1'b0;
+    end
+
     if (slot) begin
       event_flag[FRAMES] = 1'b1;
       pilot_quadrant = quadrant(int'($signed(soft_field[index][0][15:8])), int'($signed(soft_field[index][0][7:0])));
@@ -698,6 +719,7 @@ module santolina_svr_model #(
 
     for (int i = 0; i < 7; i++)
       event_flag[i] = 1'b0;
+    lost_event = 1'b0;
 
     if (reset_now) begin
       reset_state();
@@ -728,10 +750,13 @@ module santolina_svr_model #(
       if (clear_counts) begin
         for (int i = 0; i < 7; i++)
           counter[i] = 0;
+        lost = 1'b0;
       end else begin
         for (int i = 0; i < 7; i++)
           if (event_flag[i] && counter[i] < counter_top(i))
             counter[i] = counter[i] + 1;
+        if (lost_event)
+          lost = 1'b1;
       end
     end
 
@@ -749,6 +774,8 @@ module santolina_svr_model #(
       quaternion[16*i +: 16] <= 16'(qa[i] >>> 8);
     aligned <= is_aligned;
     offset <= 2'(handed_offset);
+    stopped <= counter_stopped();
+    pilot_lost <= lost;
   end
 
 endmodule
diff --git a/rtl/santolina_svr.sv b/rtl/santolina_svr.sv
index 27448b8..0b4e75c 100644
--- a/rtl/santolina_svr.sv
+++ b/rtl/santolina_svr.sv
@@ -193,6 +193,8 @@ module santolina_svr #(
   logic [1:0]       handed_offset;
   logic [111:0]     counts;
   logic [15:0]      frames_high;
+  logic             stopped;
+  logic             pilot_lost;
   logic             clear_counts;
 
   svr_frame_track u_frame (
@@ -211,7 +213,9 @@ module santolina_svr #(
     .aligned       (aligned),
     .handed_offset (handed_offset),
     .counts        (counts),
-    .frames_high   (frames_high)
+    .frames_high   (frames_high),
+    .stopped       (stopped),
+    .pilot_lost    (pilot_lost)
   );
 
   // FRAME BUFFER AND OUTPUT
@@ -273,6 +277,8 @@ module santolina_svr #(
     .quaternion    (quaternion),
     .aligned       (aligned),
     .handed_offset (handed_offset),
+    .stopped       (stopped),
+    .pilot_lost    (pilot_lost),
     .clear_counts  (clear_counts),
     .track_en      (track_en),
     .flip_en       (flip_en),
diff --git a/rtl/svr_frame_track.sv b/rtl/svr_frame_track.sv
index 55aae29..0689b61 100644
--- a/rtl/svr_frame_track.sv
+++ b/rtl/svr_frame_track.sv
@@ -16,7 +16,9 @@ module svr_frame_track (
   output logic          aligned,
   output logic [1:0]    handed_offset,
   output logic [111:0]  counts,          // FRAMES[15:0] to FLIPS, 16 bits each
-  output logic [15:0]   frames_high      // FRAMES[31:16]
+  output logic [15:0]   frames_high,     // FRAMES[31:16]
+  output logic          stopped,         // a counter at its stop value
+  output logic          pilot_lost       // two slots in a row without a pilot, sticky
 );
 
   // FRAME POSITION
@@ -273,4 +275,24 @@ module svr_frame_track (
     end
   end
 
+  assign stopped = |saturated;
+
+  // PILOT LOSS
+  // A slot with a pilot is an event of FRAMES, so the counters' clock gate already opens for
+  // every change of these two flags. CLEAR_COUNTS leaves the record of the last slot alone.
+  logic last_slot_missing;
+
+  always_ff @(posedge count_clk) begin
+    if (rst)
+      last_slot_missing <= 1'b0;
+    else if (events[4])
+      last_slot_missing <= 1'b1;
+    else if (pilot)
+      last_slot_missing <= 1'b0;
+    if (rst || clear_counts)
+      pilot_lost <= 1'b0;
+    else if (events[4] && last_slot_missing)
+      pilot_lost <= 1'b1;
+  end
+
 endmodule
diff --git a/rtl/svr_register_core.sv b/rtl/svr_register_core.sv
index 58a19ae..52052c8 100644
--- a/rtl/svr_register_core.sv
+++ b/rtl/svr_register_core.sv
@@ -13,11 +13,15 @@ module svr_register_core (
   input  logic [63:0]     quaternion,
   input  logic            aligned,
   input  logic [1:0]      handed_offset,
+  input  logic            stopped,
+  input  logic            pilot_lost,
   output logic            settings_acknowledge,
   output logic            need_settings,
   output logic            status_acknowledge,
   output logic [178:0]    snapshot,           // stable while status_acknowledge is high
   output logic [15:0]     frames_high_snapshot,
+  output logic            stopped_snapshot,
+  output logic            pilot_lost_snapshot,
   output logic            clear_counts,
   output logic            track_en,
   output logic            flip_en,
@@ -102,6 +106,8 @@ module svr_register_core (
   always_ff @(posedge snapshot_clk) begin
     snapshot <= {handed_offset, aligned, quaternion, counts};
     frames_high_snapshot <= frames_high;
+    stopped_snapshot <= stopped;
+    pilot_lost_snapshot <= pilot_lost;
   end
 
 endmodule
diff --git a/rtl/svr_register_port.sv b/rtl/svr_register_port.sv
index 70b759c..e744c92 100644
--- a/rtl/svr_register_port.sv
+++ b/rtl/svr_register_port.sv
@@ -23,6 +23,8 @@ module svr_register_port #(
   input  logic [63:0]     quaternion,
   input  logic            aligned,
   input  logic [1:0]      handed_offset,
+  input  logic            stopped,
+  input  logic            pilot_lost,
   output logic            clear_counts,
   output logic            track_en,
   output logic            flip_en,
@@ -42,6 +44,8 @@ module svr_register_port #(
   logic         status_acknowledge;
   logic [178:0] snapshot;
   logic [15:0]  frames_high_snapshot;
+  logic         stopped_snapshot;
+  logic         pilot_lost_snapshot;
 
   svr_register_core u_core (
     .clk                  (clk),
@@ -56,11 +60,15 @@ module svr_register_port #(
     .quaternion           (quaternion),
     .aligned              (aligned),
     .handed_offset        (handed_offset),
+    .stopped              (stopped),
+    .pilot_lost           (pilot_lost),
     .settings_acknowledge (settings_acknowledge),
     .need_settings        (need_settings),
     .status_acknowledge   (status_acknowledge),
     .snapshot             (snapshot),
     .frames_high_snapshot (frames_high_snapshot),
+    .stopped_snapshot     (stopped_snapshot),
+    .pilot_lost_snapshot  (pilot_lost_snapshot),
     .clear_counts         (clear_counts),
     .track_en             (track_en),
     .flip_en              (flip_en),
@@ -103,6 +111,7 @@ module svr_register_port #(
   localparam logic [7:0] RING_ADDRESS = 8'h02;
   localparam logic [7:0] PORT_STATUS_ADDRESS = 8'h03;
   localparam logic [7:0] CLEAR_ADDRESS = 8'h1f;
+  localparam logic [7:0] REVISION = 8'h01;           // raised by every metal-only change
 
   logic id_access;
   logic control_access;
@@ -239,7 +248,7 @@ module svr_register_port #(
 
   always_comb begin
     case (reg_addr[1:0])
-      2'd0: local_data = {24'h535600, 8'(LANES)};
+      2'd0: local_data = {16'h5356, REVISION, 8'(LANES)};
       2'd1: local_data = {20'd0, gain_setting, 6'd0, flip_setting, track_setting};
       2'd2: local_data = {17'd0, ring_high_setting, 1'b0, ring_low_setting};
       default: local_data = {30'd0, settings_busy, core_ready};
@@ -251,7 +260,7 @@ module svr_register_port #(
       4'h0: status_data = {frames_high_snapshot, snapshot[15:0]};
       4'h7: status_data = {snapshot[127:112], snapshot[143:128]};
       4'h8: status_data = {snapshot[159:144], snapshot[175:160]};
-      4'h9: status_data = {22'd0, snapshot[178:177], 7'd0, snapshot[176]};
+      4'h9: status_data = {22'd0, snapshot[178:177], 4'd0, pilot_lost_snapshot, stopped_snapshot, 1'b0, snapshot[176]};
       default: status_data = {16'd0, snapshot[16*reg_addr[2:0] +: 16]};
     endcase
   end
diff --git a/tb/santolina_svr_tb.sv b/tb/santolina_svr_tb.sv
index 58eb4d5..b3dbc97 100644
--- a/tb/santolina_svr_tb.sv
+++ b/tb/santolina_svr_tb.sv
@@ -31,7 +31,8 @@ module santolina_svr_tb;
   localparam logic [7:0] FRAME_STATUS_ADDRESS = 8'h19;
   localparam logic [7:0] CLEAR_ADDRESS = 8'h1f;
 
-  localparam logic [31:0] ID_VALUE = {24'h535600, 8'(LANES)};
+  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {16'h5356, REVISION, 8'(LANES)};
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0603;
   localparam logic [31:0] RING_RESET = 32'h0000_2619;
 
@@ -120,6 +121,8 @@ module santolina_svr_tb;
   logic [63:0]         model_quaternion;
   logic                model_aligned;
   logic [1:0]          model_offset;
+  logic                model_stopped;
+  logic                model_pilot_lost;
 
   santolina_svr_model #(
     .LANES (LANES)
@@ -150,7 +153,9 @@ module santolina_svr_tb;
     .count_flips    (model_flips),
     .quaternion     (model_quaternion),
     .aligned        (model_aligned),
-    .offset         (model_offset)
+    .offset         (model_offset),
+    .stopped        (model_stopped),
+    .pilot_lost     (model_pilot_lost)
   );
 
   // RUN STATE
@@ -556,7 +561,7 @@ module santolina_svr_tb;
       FLIPS_ADDRESS: return {16'h0, model_flips};
       QUAT_WX_ADDRESS: return {model_quaternion[15:0], model_quaternion[31:16]};
       QUAT_YZ_ADDRESS: return {model_quaternion[47:32], model_quaternion[63:48]};
-      FRAME_STATUS_ADDRESS: return {22'h0, model_offset, 7'h0, model_aligned};
+      FRAME_STATUS_ADDRESS: return {22'h0, model_offset, 4'h0, model_pilot_lost, model_stopped, 1'b0, model_aligned};
       default: return 32'h0;
     endcase
   endfunction
@@ -905,6 +910,67 @@ module santolina_svr_tb;
     $finish;
   endtask
 
+  // CLEARS ON A CHOSEN EDGE
+  // The core clears the counters at the third clk edge after the reg_clk edge that first sees a
+  // CLEAR_COUNTS request (two synchronizer stages, then the snapshot edge). The clk edge count at
+  // every reg_clk rising edge is kept, so that the model is cleared on the core's edge. The counts
+  // repeat with a fixed step, so a clear can also be planned against a slot to the cycle. $realtime
+  // is not used, because the bench built by Verilator read it in whole ns.
+
+  longint reg_rises [$];                         // edge_count at each reg_clk rising edge
+
+  always @(posedge reg_clk)
+    reg_rises.push_back(edge_count);
+
+  // The count at a reg_clk rising edge, seen or still to come. The pattern must have repeated
+  // twice in the edges seen before it is used.
+  function automatic longint rise_count(int index);
+    int seen;
+    int periods;
+    bit steady;
+    seen = reg_rises.size();
+    if (index < seen)
+      return reg_rises[index];
+    for (int period = 1; 3 * period <= seen; period++) begin
+      steady = 1'b1;
+      for (int j = period; j < seen && steady; j++)
+        steady = reg_rises[j] - reg_rises[j - period] == reg_rises[period] - reg_rises[0];
+      if (steady) begin
+        periods = (index - seen) / period + 1;
+        return reg_rises[index - periods * period] + periods * (reg_rises[period] - reg_rises[0]);
+      end
+    end
+    fail($sformatf("no repeating pattern in %0d reg_clk edges", seen));
+    return 0;
+  endfunction
+
+  // Raises CLEAR_COUNTS at the reg_clk rising edge of the given index and returns the clk edge
+  // that cleared.
+  task automatic timed_clear(int launch, output longint cleared);
+    logic [31:0] read_data;
+    bit refused;
+    int cycles;
+    if (reg_rises.size() > launch - 1)
+      fail($sformatf("CLEAR_COUNTS late for reg_clk edge %0d", launch));
+    while (reg_rises.size() < launch)
+      @(negedge reg_clk);
+    fork
+      reg_access(1'b1, CLEAR_ADDRESS, 32'h1, read_data, refused, cycles);
+      begin
+        while (reg_rises.size() <= launch + 1)
+          @(negedge clk);
+        cleared = reg_rises[launch + 1] + 3;
+        while (edge_count < cleared - 1)
+          @(negedge clk);
+        model_clear = 1'b1;
+        @(negedge clk);
+        model_clear = 1'b0;
+      end
+    join
+    if (refused)
+      fail("CLEAR_COUNTS refused");
+  endtask
+
   // RUNS
 
   task automatic run_workload();
@@ -1628,6 +1694,143 @@ module santolina_svr_tb;
     read_counters();
   endtask
 
+  task automatic restart_core();
+    core_reset(40);
+    repeat (4)
+      @(posedge reg_clk);
+    wait_ready();
+    settings_edge = edge_count;
+  endtask
+
+  task automatic drop_pilot(longint sample);
+    at_sample(sample);
+    once_sof = 0;
+  endtask
+
+  task automatic expect_status(bit stopped, bit pilot_lost, string when);
+    logic [31:0] value;
+    read_core(FRAME_STATUS_ADDRESS, value);
+    if (value[2] !== stopped || value[3] !== pilot_lost)
+      fail($sformatf("FRAME_STATUS reads %h %s, expected STOPPED %b and PILOT_LOST %b", value, when, stopped,
+                     pilot_lost));
+  endtask
+
+  // Traffic from a core reset whose third slot, without a pilot like the second, comes the given
+  // number of clk edges after a CLEAR_COUNTS. At 0 the clear wins, and at 1 the slot sets
+  // PILOT_LOST, because the clear leaves the record of the second slot.
+  task automatic clear_against_slot(int lead);
+    longint counted;
+    longint planned;
+    longint cleared;
+    int launch;
+
+    @(negedge clk);
+    while (edge_count < settings_edge + QUIET || edge_count < last_valid_sample + QUIET)
+      @(negedge clk);
+    counted = edge_count + 3 + 2 * FRAME + M + 30;
+    launch = reg_rises.size() + 1;
+    while (rise_count(launch + 1) + 3 + lead < counted)
+      launch++;
+    planned = rise_count(launch + 1) + 3;
+    start_traffic(int'(planned + lead - counted));
+    drop_pilot(pilot_phase + FRAME);
+    drop_pilot(pilot_phase + 2 * FRAME);
+    timed_clear(launch, cleared);
+    if (cleared != planned || pilot_phase + 2 * FRAME + M + 30 != cleared + lead)
+      fail($sformatf("clear at edge %0d, planned %0d, slot counted at %0d", cleared, planned,
+                     pilot_phase + 2 * FRAME + M + 30));
+    expect_count(MISSING_ADDRESS, lead > 0 ? 1 : 0, $sformatf("MISSING_PILOTS (slot %0d edges after the clear)", lead));
+    expect_status(1'b0, lead > 0, $sformatf("with the slot %0d edges after the clear", lead));
+    stop_traffic();
+    flush();
+  endtask
+
+  task automatic run_status();
+    logic [31:0] value;
+    longint start;
+    longint realigned;
+    longint cleared;
+
+    set_fiber(10.0, 0.0, 0.6, 0.8, 1.0e-5);
+    set_phase(30.0, 1.0e-4);
+    power_up();
+
+    // ID and its revision
+    read_reg(ID_ADDRESS, value);
+    if (value[15:8] !== REVISION)
+      fail($sformatf("REVISION reads %h, expected %h", value[15:8], REVISION));
+    if (value !== 32'h5356_0106)
+      fail($sformatf("ID reads %h, expected 53560106", value));
+    expect_status(1'b0, 1'b0, "after power-up");
+
+    // slots without pilots, with a pilot between them
+    start_traffic();
+    start = pilot_phase;
+    drop_pilot(start + FRAME);
+    drop_pilot(start + 3 * FRAME);
+    at_sample(start + 3 * FRAME + 60);
+    expect_status(1'b0, 1'b0, "after two slots without pilots, a pilot between them");
+
+    // a realignment between two slots without pilots
+    at_sample(start + 4 * FRAME + 10);
+    pilot_phase = start + 4 * FRAME + 100;
+    realigned = pilot_phase + FRAME;
+    slot_phase_next = realigned;
+    slot_switch = realigned;
+    drop_pilot(realigned + FRAME);
+    at_sample(realigned + FRAME + 60);
+    expect_count(REALIGNS_ADDRESS, 1, "REALIGNS");
+    expect_count(MISSING_ADDRESS, 4, "MISSING_PILOTS");
+    expect_status(1'b0, 1'b0, "after a realignment between slots without pilots");
+
+    // two slots in a row without pilots
+    drop_pilot(realigned + 3 * FRAME);
+    drop_pilot(realigned + 4 * FRAME);
+    at_sample(realigned + 4 * FRAME + 60);
+    expect_status(1'b0, 1'b1, "after two slots in a row without pilots");
+
+    // a register-port reset leaves the core's state
+    @(posedge reg_clk);
+    #1.1 reg_rst_n = 1'b0;
+    repeat (4)
+      @(posedge reg_clk);
+    #2.3 reg_rst_n = 1'b1;
+    repeat (2)
+      @(posedge reg_clk);
+    wait_ready();
+    expect_status(1'b0, 1'b1, "after a register-port reset");
+    expect_count(MISSING_ADDRESS, 6, "MISSING_PILOTS");
+
+    // CLEAR_COUNTS in traffic
+    timed_clear(reg_rises.size() + 4, cleared);
+    expect_status(1'b0, 1'b0, "after CLEAR_COUNTS");
+    expect_count(MISSING_ADDRESS, 0, "MISSING_PILOTS");
+    stop_traffic();
+    flush();
+
+    // CLEAR_COUNTS in the cycle of a slot that sets PILOT_LOST, and one cycle before it
+    restart_core();
+    clear_against_slot(0);
+    restart_core();
+    clear_against_slot(1);
+
+    // a core reset clears PILOT_LOST, and a single slot without a pilot after it sets nothing
+    restart_core();
+    expect_status(1'b0, 1'b0, "after a core reset");
+    start_traffic();
+    start = pilot_phase;
+    drop_pilot(start + FRAME);
+    at_sample(start + FRAME + 60);
+    expect_status(1'b0, 1'b0, "after one slot without a pilot");
+    drop_pilot(start + 2 * FRAME);
+    at_sample(start + 2 * FRAME + 60);
+    expect_status(1'b0, 1'b1, "after a second slot without a pilot");
+    at_sample(start + 3 * FRAME + 20);
+    stop_traffic();
+    flush();
+    read_counters();
+  endtask
+
   // FRAMES passes 0xFFFF on slots without pilots after one frame of traffic, while MISSING_PILOTS
   // stops at 0xFFFF. The run is not one of the sign-off runs, since it takes 16.8 million cycles.
   task automatic run_frames_wrap();
@@ -1651,6 +1854,7 @@ module santolina_svr_tb;
     if (value[31:16] != 16'h1)
       fail($sformatf("FRAMES reads %h after 65,537 slots", value));
     expect_count(MISSING_ADDRESS, 16'hffff, "MISSING_PILOTS");
+    expect_status(1'b1, 1'b1, "with MISSING_PILOTS stopped");
     read_counters();
 
     // every bit cleared
@@ -1658,6 +1862,9 @@ module santolina_svr_tb;
     read_core(FRAMES_ADDRESS, value);
     if (value > 32'h1)
       fail($sformatf("FRAMES reads %h after CLEAR_COUNTS", value));
+    read_core(FRAME_STATUS_ADDRESS, value);
+    if (value[2])
+      fail($sformatf("FRAME_STATUS reads %h after CLEAR_COUNTS, STOPPED still set", value));
     read_counters();
   endtask
 
@@ -1678,7 +1885,10 @@ module santolina_svr_tb;
       "workload": run_workload();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
-      "refused": run_refused();
+      "refused": begin
+        run_refused();
+        run_status();
+      end
       "framing": run_framing();
       "realign": run_realign();
       "buffer_sweep": run_buffer_sweep();
@@ -1687,6 +1897,7 @@ module santolina_svr_tb;
       "gain": run_gain();
       "false_lock": run_false_lock();
       "noisy": run_noisy();
+      "status": run_status();
       "frames_wrap": run_frames_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tests/frames_counter_tb.sv b/tests/frames_counter_tb.sv
index a48a60d..f315c22 100644
--- a/tests/frames_counter_tb.sv
+++ b/tests/frames_counter_tb.sv
@@ -23,12 +23,16 @@ module frames_counter_tb;
   logic [1:0]   handed_offset;
   logic [111:0] counts;
   logic [15:0]  frames_high;
+  logic         stopped;
+  logic         pilot_lost;
   logic         clear_counts;
   logic         settings_acknowledge;
   logic         need_settings;
   logic         status_acknowledge;
   logic [178:0] snapshot;
   logic [15:0]  frames_high_snapshot;
+  logic         stopped_snapshot;
+  logic         pilot_lost_snapshot;
   logic         track_en;
   logic         flip_en;
   logic [3:0]   gain_shift;
@@ -51,7 +55,9 @@ module frames_counter_tb;
     .aligned       (aligned),
     .handed_offset (handed_offset),
     .counts        (counts),
-    .frames_high   (frames_high)
+    .frames_high   (frames_high),
+    .stopped       (stopped),
+    .pilot_lost    (pilot_lost)
   );
 
   svr_register_core u_core (
@@ -67,11 +73,15 @@ module frames_counter_tb;
     .quaternion           (64'h0),
     .aligned              (aligned),
     .handed_offset        (handed_offset),
+    .stopped              (stopped),
+    .pilot_lost           (pilot_lost),
     .settings_acknowledge (settings_acknowledge),
     .need_settings        (need_settings),
     .status_acknowledge   (status_acknowledge),
     .snapshot             (snapshot),
     .frames_high_snapshot (frames_high_snapshot),
+    .stopped_snapshot     (stopped_snapshot),
+    .pilot_lost_snapshot  (pilot_lost_snapshot),
     .clear_counts         (clear_counts),
     .track_en             (track_en),
     .flip_en              (flip_en),
@@ -219,6 +229,24 @@ module frames_counter_tb;
     watch_on = 1'b1;
   endtask
 
+  // Loads one counter, and the others with zero.
+  task automatic load_one(int i, logic [31:0] value);
+    @(negedge clk);
+    watch_on = 1'b0;
+    load_counts = '0;
+    load_counts[16*i +: 16] = value[15:0];
+    load_high = (i == 0) ? value[31:16] : 16'h0;
+    force u_frame.counts = load_counts;
+    force u_frame.frames_high = load_high;
+    @(negedge clk);
+    release u_frame.counts;
+    release u_frame.frames_high;
+    @(negedge clk);
+    if (count_now(i) !== value)
+      fail($sformatf("load of %h gave %s %h", value, count_name(i), count_now(i)));
+    watch_on = 1'b1;
+  endtask
+
   // One status access as the register port makes it. Returns the cycle whose edge took the
   // snapshot, -1 if none did.
   task automatic status_access(bit clear, output int taken);
@@ -257,16 +285,16 @@ module frames_counter_tb;
   // quadrant steps by one and two turns in turn, so the realignments count as slips and as large
   // changes alternately.
 
-  task automatic run_stops();
+  // Stops early once counter until_top, if not negative, is at its top.
+  task automatic event_pulses(int pulses, int until_top);
     int pilot_at;
     int quadrant;
 
-    load(FRAMES_TOP - 32'd3, 16'hfffd);
-    for (int i = 0; i < 7; i++)
-      held[i] = 0;
     pilot_at = slot_cycle + 50;
     quadrant = 0;
-    for (int pulse = 0; pulse < 32; pulse++) begin
+    for (int pulse = 0; pulse < pulses; pulse++) begin
+      if (until_top >= 0 && count_now(until_top) === count_top(until_top))
+        return;
       if (pulse % 2 == 1)
         quadrant = (quadrant + ((pulse % 4 == 1) ? 1 : 2)) % 4;
       until_cycle(pilot_at);
@@ -282,6 +310,13 @@ module frames_counter_tb;
         flip_event = 1'b0;
       end
     end
+  endtask
+
+  task automatic run_stops();
+    load(FRAMES_TOP - 32'd3, 16'hfffd);
+    for (int i = 0; i < 7; i++)
+      held[i] = 0;
+    event_pulses(32, -1);
     wait_cycles(FRAME + 4);
 
     for (int i = 0; i < 7; i++) begin
@@ -395,6 +430,157 @@ module frames_counter_tb;
       fail($sformatf("FRAMES at %h after a clear in the cycle of a slot", count_now(0)));
   endtask
 
+  // STOPPED
+  // Each counter in turn is loaded one below its top after a clear, with the others at zero, and
+  // the event pulses run until it stops. STOPPED must read 0 before and 1 after, and 0 after a
+  // clear.
+
+  task automatic expect_stopped(bit expected, string when);
+    int taken;
+    status_access(1'b0, taken);
+    if (stopped_snapshot !== expected || stopped !== expected)
+      fail($sformatf("STOPPED reads %b (flag %b) %s, expected %b", stopped_snapshot, stopped, when, expected));
+  endtask
+
+  task automatic run_stopped();
+    int taken;
+
+    for (int i = 0; i < 7; i++) begin
+      status_access(1'b1, taken);
+      next_slot();
+      load_one(i, count_top(i) - 32'd1);
+      expect_stopped(1'b0, $sformatf("with %s one below its top", count_name(i)));
+      event_pulses(32, i);
+      wait_cycles(2);
+      if (count_now(i) !== count_top(i))
+        fail($sformatf("%s at %h after the event pulses, expected its top", count_name(i), count_now(i)));
+      for (int j = 0; j < 7; j++)
+        if (j != i && count_now(j) === count_top(j))
+          fail($sformatf("%s at its top while %s was brought there", count_name(j), count_name(i)));
+      expect_stopped(1'b1, $sformatf("with %s at its top", count_name(i)));
+      if (count_read(i) !== count_top(i))
+        fail($sformatf("%s reads %h with STOPPED, expected its top", count_name(i), count_read(i)));
+    end
+    status_access(1'b1, taken);
+    expect_stopped(1'b0, "after CLEAR_COUNTS");
+  endtask
+
+  // PILOT LOSS
+  // Slots are driven one at a time, with or without a pilot, and PILOT_LOST is read through the
+  // snapshot. The record of the last slot is internal and is looked at directly.
+
+  task automatic drive_slot(bit with_pilot);
+    int slot_at;
+    slot_at = slot_cycle + FRAME;
+    until_cycle(slot_at);
+    out_sof = with_pilot;
+    @(negedge clk);
+    out_sof = 1'b0;
+    if (slot_cycle != slot_at)
+      fail($sformatf("no slot at cycle %0d", slot_at));
+  endtask
+
+  task automatic expect_lost(bit expected, string when);
+    int taken;
+    status_access(1'b0, taken);
+    if (pilot_lost_snapshot !== expected || pilot_lost !== expected)
+      fail($sformatf("PILOT_LOST reads %b (flag %b) %s, expected %b", pilot_lost_snapshot, pilot_lost, when,
+                     expected));
+  endtask
+
+  task automatic expect_record(bit expected, string when);
+    if (u_frame.last_slot_missing !== expected)
+      fail($sformatf("record of the last slot %b %s, expected %b", u_frame.last_slot_missing, when, expected));
+  endtask
+
+  task automatic run_pilot_loss();
+    int taken;
+    int slot_at;
+    int realigned;
+    logic [15:0] realigns;
+
+    // idle slots have no pilot, and a clear keeps the record of the last one
+    next_slot();
+    next_slot();
+    expect_lost(1'b1, "after idle slots");
+    status_access(1'b1, taken);
+    expect_lost(1'b0, "after CLEAR_COUNTS");
+    expect_record(1'b1, "after CLEAR_COUNTS");
+    drive_slot(1'b0);
+    expect_lost(1'b1, "after a clear between two slots without pilots");
+
+    // a pilot between two slots without one
+    status_access(1'b1, taken);
+    drive_slot(1'b1);
+    expect_record(1'b0, "after a pilot");
+    drive_slot(1'b0);
+    drive_slot(1'b1);
+    drive_slot(1'b0);
+    expect_lost(1'b0, "with pilots between slots without one");
+    drive_slot(1'b0);
+    expect_lost(1'b1, "after two slots in a row without pilots");
+
+    // a realignment between two slots without pilots
+    status_access(1'b1, taken);
+    drive_slot(1'b1);
+    realigns = counts[95:80];
+    until_cycle(slot_cycle + 50);
+    out_sof = 1'b1;
+    @(negedge clk);
+    out_sof = 1'b0;
+    drive_slot(1'b0);
+    realigned = slot_cycle + 50;
+    until_cycle(realigned);
+    out_sof = 1'b1;
+    @(negedge clk);
+    out_sof = 1'b0;
+    if (slot_cycle != realigned || counts[95:80] !== realigns + 16'd1)
+      fail($sformatf("no realignment at cycle %0d", realigned));
+    expect_record(1'b0, "after a realignment");
+    drive_slot(1'b0);
+    expect_lost(1'b0, "after a realignment between slots without pilots");
+
+    // CLEAR_COUNTS one cycle before, in and one cycle after the slot that sets PILOT_LOST
+    for (int shift = -1; shift <= 1; shift++) begin
+      status_access(1'b1, taken);
+      expect_record(1'b1, "before the slot");
+      slot_at = slot_cycle + FRAME;
+      until_cycle(slot_at - latency + shift - 1);
+      status_access(1'b1, taken);
+      if (taken != slot_at + shift)
+        fail($sformatf("clear at cycle %0d, slot at %0d", taken, slot_at));
+      expect_lost(shift < 0, $sformatf("after a clear %0d cycles from the slot", shift));
+      expect_record(1'b1, "after the slot");
+    end
+
+    // a core reset clears PILOT_LOST and the record, and the first pilot after it aligns
+    drive_slot(1'b0);
+    if (pilot_lost !== 1'b1)
+      fail("PILOT_LOST not set before the core reset");
+    watch_on = 1'b0;
+    @(negedge clk);
+    rst = 1'b1;
+    wait_cycles(3);
+    rst = 1'b0;
+    wait_cycles(2);
+    if (pilot_lost !== 1'b0 || stopped !== 1'b0)
+      fail($sformatf("PILOT_LOST %b, STOPPED %b after a core reset", pilot_lost, stopped));
+    expect_record(1'b0, "after a core reset");
+    watch_on = 1'b1;
+    out_sof = 1'b1;
+    @(negedge clk);
+    out_sof = 1'b0;
+    wait_cycles(2);
+    if (!aligned)
+      fail("not aligned by the first pilot after the core reset");
+    drive_slot(1'b0);
+    if (pilot_lost !== 1'b0)
+      fail("PILOT_LOST set by the first slot without a pilot after a core reset");
+    drive_slot(1'b0);
+    if (pilot_lost !== 1'b1)
+      fail("PILOT_LOST not set by the second slot without a pilot after a core reset");
+  endtask
+
   // CORE RESET
   // Every counter holds a value away from any event, and a core reset of a few cycles with no
   // event in it must still clear them all, so the reset has to open the counters' clock gate.
@@ -442,6 +628,8 @@ module frames_counter_tb;
     run_stops();
     run_clear();
     run_carry();
+    run_stopped();
+    run_pilot_loss();
     run_reset();
     finish_run();
   end
