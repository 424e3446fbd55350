diff -ruN a/rtl/santolina_svr.sv b/rtl/santolina_svr.sv
--- a/rtl/santolina_svr.sv
+++ b/rtl/santolina_svr.sv
@@ -192,6 +192,7 @@
   logic             aligned;
   logic [1:0]       handed_offset;
   logic [111:0]     counts;
+  logic [15:0]      frames_high;
   logic             clear_counts;
 
   svr_frame_track u_frame (
@@ -208,7 +209,8 @@
     .offset        (offset),
     .aligned       (aligned),
     .handed_offset (handed_offset),
-    .counts        (counts)
+    .counts        (counts),
+    .frames_high   (frames_high)
   );
 
   // FRAME BUFFER AND OUTPUT
@@ -266,6 +268,7 @@
     .reg_err       (reg_err),
     .reg_rdata     (reg_rdata),
     .counts        (counts),
+    .frames_high   (frames_high),
     .quaternion    (quaternion),
     .aligned       (aligned),
     .handed_offset (handed_offset),
diff -ruN a/rtl/svr_frame_track.sv b/rtl/svr_frame_track.sv
--- a/rtl/svr_frame_track.sv
+++ b/rtl/svr_frame_track.sv
@@ -14,7 +14,8 @@
   output logic [1:0]    offset,          // n+M+288
   output logic          aligned,
   output logic [1:0]    handed_offset,
-  output logic [111:0]  counts           // FRAMES to FLIPS, 16 bits each
+  output logic [111:0]  counts,          // FRAMES[15:0] to FLIPS, 16 bits each
+  output logic [15:0]   frames_high      // FRAMES[31:16]
 );
 
   // FRAME POSITION
@@ -231,12 +232,21 @@
   assign events[5] = realign;
   assign events[6] = flip_event;
 
-  // A counter stops at 0xFFFF. The flag is set on the step to that value, to keep the all-ones
-  // test out of the increment path.
+  // A counter stops at all ones, FRAMES at 0xFFFFFFFF and the others at 0xFFFF. The flag is set
+  // on the step to that value, to keep the all-ones test out of the increment path. The high half
+  // of FRAMES is a register of its own, so that the other counters keep their bit positions.
   logic [6:0] saturated;
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < 7; i++) begin
+    if (rst || clear_counts) begin
+      frames_high <= '0;
+      counts[15:0] <= '0;
+      saturated[0] <= 1'b0;
+    end else if (events[0] && !saturated[0]) begin
+      {frames_high, counts[15:0]} <= {frames_high, counts[15:0]} + 32'd1;
+      saturated[0] <= {frames_high, counts[15:0]} == 32'hfffffffe;
+    end
+    for (int i = 1; i < 7; i++) begin
       if (rst || clear_counts) begin
         counts[16*i +: 16] <= '0;
         saturated[i] <= 1'b0;
diff -ruN a/rtl/svr_register_core.sv b/rtl/svr_register_core.sv
--- a/rtl/svr_register_core.sv
+++ b/rtl/svr_register_core.sv
@@ -9,6 +9,7 @@
   input  logic            status_request,     // reg_clk level
   input  logic            status_clear,       // reg_clk, stable while status_request is high
   input  logic [111:0]    counts,
+  input  logic [15:0]     frames_high,
   input  logic [63:0]     quaternion,
   input  logic            aligned,
   input  logic [1:0]      handed_offset,
@@ -16,6 +17,7 @@
   output logic            need_settings,
   output logic            status_acknowledge,
   output logic [178:0]    snapshot,           // stable while status_acknowledge is high
+  output logic [15:0]     frames_high_snapshot,
   output logic            clear_counts,
   output logic            track_en,
   output logic            flip_en,
@@ -99,6 +101,7 @@
 
   always_ff @(posedge snapshot_clk) begin
     snapshot <= {handed_offset, aligned, quaternion, counts};
+    frames_high_snapshot <= frames_high;
   end
 
 endmodule
diff -ruN a/rtl/svr_register_port.sv b/rtl/svr_register_port.sv
--- a/rtl/svr_register_port.sv
+++ b/rtl/svr_register_port.sv
@@ -19,6 +19,7 @@
   output logic            reg_err,
   output logic [31:0]     reg_rdata,
   input  logic [111:0]    counts,
+  input  logic [15:0]     frames_high,
   input  logic [63:0]     quaternion,
   input  logic            aligned,
   input  logic [1:0]      handed_offset,
@@ -40,6 +41,7 @@
   logic         need_settings;
   logic         status_acknowledge;
   logic [178:0] snapshot;
+  logic [15:0]  frames_high_snapshot;
 
   svr_register_core u_core (
     .clk                  (clk),
@@ -50,6 +52,7 @@
     .status_request       (status_request),
     .status_clear         (status_clear),
     .counts               (counts),
+    .frames_high          (frames_high),
     .quaternion           (quaternion),
     .aligned              (aligned),
     .handed_offset        (handed_offset),
@@ -57,6 +60,7 @@
     .need_settings        (need_settings),
     .status_acknowledge   (status_acknowledge),
     .snapshot             (snapshot),
+    .frames_high_snapshot (frames_high_snapshot),
     .clear_counts         (clear_counts),
     .track_en             (track_en),
     .flip_en              (flip_en),
@@ -244,6 +248,7 @@
 
   always_comb begin
     case (reg_addr[3:0])
+      4'h0: status_data = {frames_high_snapshot, snapshot[15:0]};
       4'h7: status_data = {snapshot[127:112], snapshot[143:128]};
       4'h8: status_data = {snapshot[159:144], snapshot[175:160]};
       4'h9: status_data = {22'd0, snapshot[178:177], 7'd0, snapshot[176]};
diff -ruN a/tb/santolina_svr_tb.sv b/tb/santolina_svr_tb.sv
--- a/tb/santolina_svr_tb.sv
+++ b/tb/santolina_svr_tb.sv
@@ -110,7 +110,7 @@
   logic                model_sof;
   logic [16*LANES-1:0] model_soft;
   logic [2*LANES-1:0]  model_bits;
-  logic [15:0]         model_frames;
+  logic [31:0]         model_frames;
   logic [15:0]         model_slips;
   logic [15:0]         model_large;
   logic [15:0]         model_offslot;
@@ -547,7 +547,7 @@
 
   function automatic logic [31:0] model_register(logic [7:0] address);
     case (address)
-      FRAMES_ADDRESS: return {16'h0, model_frames};
+      FRAMES_ADDRESS: return model_frames;
       SLIPS_ADDRESS: return {16'h0, model_slips};
       LARGE_ADDRESS: return {16'h0, model_large};
       OFFSLOT_ADDRESS: return {16'h0, model_offslot};
@@ -836,7 +836,7 @@
   // Counters move only at slots while idle, so a clear is placed right after one.
   task automatic clear_counters();
     logic [31:0] read_data;
-    logic [15:0] frames_before;
+    logic [31:0] frames_before;
     bit refused;
     int cycles;
     if (traffic_on)
@@ -1628,6 +1628,39 @@
     read_counters();
   endtask
 
+  // FRAMES passes 0xFFFF on slots without pilots after one frame of traffic, while MISSING_PILOTS
+  // stops at 0xFFFF. The run is not one of the sign-off runs, since it takes 16.8 million cycles.
+  task automatic run_frames_wrap();
+    logic [31:0] value;
+
+    set_fiber(15.0, 0.36, 0.48, 0.8);
+    set_phase(20.0, 0.0);
+    power_up();
+    start_traffic();
+    at_sample(pilot_phase + FRAME + 16);
+    stop_traffic();
+    flush();
+    read_counters();
+
+    // reads across the carry into bit 16
+    wait (model_frames >= 32'h0000_fffc);
+    while (model_frames < 32'h0001_0002) begin
+      read_core(FRAMES_ADDRESS, value);
+      wait_cycles(61);
+    end
+    if (value[31:16] != 16'h1)
+      fail($sformatf("FRAMES reads %h after 65,537 slots", value));
+    expect_count(MISSING_ADDRESS, 16'hffff, "MISSING_PILOTS");
+    read_counters();
+
+    // every bit cleared
+    clear_counters();
+    read_core(FRAMES_ADDRESS, value);
+    if (value > 32'h1)
+      fail($sformatf("FRAMES reads %h after CLEAR_COUNTS", value));
+    read_counters();
+  endtask
+
   // MAIN
 
   initial begin : main
@@ -1654,6 +1687,7 @@
       "gain": run_gain();
       "false_lock": run_false_lock();
       "noisy": run_noisy();
+      "frames_wrap": run_frames_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (quadrant_errors[1] + bit_errors[1] > strict_bound)
@@ -1666,9 +1700,12 @@
 
   // WATCHDOG
 
+  // The FRAMES wrap run takes 11.6 ms of 65,536 idle slots.
   initial begin : watchdog
-    #60000;
-    fail("watchdog: run not finished after 60 us");
+    real limit_us;
+    limit_us = $test$plusargs("test=frames_wrap") ? 14000.0 : 60.0;
+    #(limit_us * 1000.0);
+    fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
     finish_run();
   end
 
