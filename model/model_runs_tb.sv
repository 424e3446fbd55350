module model_runs_tb #(
  parameter int LANES = 6,
  parameter int M = (36 + LANES - 1) / LANES,
  parameter int RECORD_LEVEL = 128
);

  import svr_channel_pkg::*;

  localparam int LATENCY = 292 + M;
  localparam int HISTORY = 1024;
  localparam int MAX_FRAMES = 8192;
  localparam real PI = 3.141592653589793;
  localparam real DEGREE = PI / 180.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stk_valid = 1'b0;
  logic stk_sof = 1'b0;
  logic [28*LANES-1:0] stk_data = '0;
  logic track_en = 1'b1;
  logic flip_en = 1'b1;
  logic [3:0] gain_shift = 4'd6;
  logic [6:0] ring_low = 7'd25;
  logic [6:0] ring_high = 7'd38;
  logic clear_counts = 1'b0;
  logic preset_enable = 1'b0;
  logic [95:0] preset_q = '0;

  logic fec_valid;
  logic fec_sof;
  logic [16*LANES-1:0] fec_soft;
  logic [2*LANES-1:0] fec_bits;
  logic [31:0] count_frames;
  logic [15:0] count_slips;
  logic [15:0] count_large;
  logic [15:0] count_offslot;
  logic [15:0] count_missing;
  logic [15:0] count_realigns;
  logic [15:0] count_flips;
  logic [63:0] quaternion;
  logic aligned;
  logic [1:0] offset;
  logic stopped;
  logic pilot_lost;

  always #1 clk = !clk;

  santolina_svr_model #(
    .LANES(LANES),
    .M(M),
    .RECORD_LEVEL(RECORD_LEVEL)
  ) model (.*);

  longint edges = 0;
  always @(posedge clk)
    edges <= edges + 1;

  // RUN SETTINGS
  string run_name;
  int seed = 1;
  real snr = 20.0;
  real snr_low = 8.0;
  real snr_high = 20.0;
  real snr_step = 0.5;
  int frames = 200;
  int settle_frames = 16;
  real phase_walk = 1.0e-4;             // rad per cycle, standard deviation of the random walk
  real fiber_rate = 1.0e-5;             // rad per cycle
  real fiber_start = 0.3;               // rad
  real start_axis [3] = '{0.36, 0.48, 0.8};
  int gain = 6;
  int step_frame = 12;
  real step_degrees = 60.0;
  real hold_degrees = 44.0;
  int norm_settle = 64;
  int cycles = 16384;
  int points = 12;

  svr_channel channel;

  // SENT SYMBOLS, BY THE EDGE THAT SAMPLES THEM
  bit traffic;
  longint sent_cycles;
  bit sent_valid [HISTORY];
  int sent_frame [HISTORY];
  bit [1:0] sent_bits [HISTORY][LANES];
  int sent_quadrant [HISTORY][LANES];
  bit sent_nodata [HISTORY][LANES];

  // STATISTICS
  longint bits_counted;
  longint bit_errors;
  longint symbols_counted;
  longint quadrant_errors;
  longint lost_cycles;
  longint stray_cycles;
  int frame_bit_errors [MAX_FRAMES];
  int frame_quadrant_errors [MAX_FRAMES];
  int step_bins [16];
  int sent_position [HISTORY];

  // TRACKER OBSERVATION
  bit observing;
  bit armed;                            // the model has seen a reset
  bit tracing;
  int last_outside;
  real worst_norm;
  int first_below;
  int tail_from;
  real tail_worst;
  real tail_sum;
  int tail_count;

  // HELPERS

  function automatic int field_quadrant(int i, int q);
    if (i >= 0 && q >= 0)
      return 0;
    if (i < 0 && q >= 0)
      return 1;
    if (i < 0)
      return 2;
    return 3;
  endfunction

  function automatic real q16(int i);
    return real'($signed(quaternion[16*i +: 16]));
  endfunction

  // Squared norm of q16 over 2^28.
  function automatic real norm_squared();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++)
      sum += q16(i) * q16(i);
    return sum / 268435456.0;
  endfunction

  // Angle in degrees between S1 and its image through the fiber and the derotator.
  function automatic real residual_degrees();
    real w;
    real x;
    real y;
    real z;
    real size;
    real ux;
    real uy;
    real uz;
    real c;
    real s;
    real t;
    real fiber [3];
    real along;
    w = q16(0);
    x = q16(1);
    y = q16(2);
    z = q16(3);
    size = w * w + x * x + y * y + z * z;
    t = $sqrt(channel.fiber_axis[0] ** 2 + channel.fiber_axis[1] ** 2 + channel.fiber_axis[2] ** 2);
    ux = channel.fiber_axis[0] / t;
    uy = channel.fiber_axis[1] / t;
    uz = channel.fiber_axis[2] / t;
    c = $cos(channel.fiber_angle);
    s = $sin(channel.fiber_angle);
    t = 1.0 - c;
    fiber[0] = c + ux * ux * t;
    fiber[1] = uy * ux * t + uz * s;
    fiber[2] = uz * ux * t - uy * s;
    along = ((w * w + x * x - y * y - z * z) * fiber[0] + 2.0 * (x * y - w * z) * fiber[1]
             + 2.0 * (x * z + w * y) * fiber[2]) / size;
    if (along > 1.0)
      along = 1.0;
    if (along < -1.0)
      along = -1.0;
    return $acos(along) / DEGREE;
  endfunction

  function automatic real distance(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // CYCLE

  task automatic check_output();
    int index;
    int frame;
    int soft_i;
    int soft_q;
    bit [1:0] difference;
    index = int'((edges - LATENCY) % HISTORY);
    if (edges < LATENCY)
      return;
    if (fec_valid && !sent_valid[index])
      stray_cycles++;
    if (!fec_valid && sent_valid[index])
      lost_cycles++;
    if (!(fec_valid && sent_valid[index]))
      return;
    frame = sent_frame[index];
    if (frame < settle_frames || frame >= MAX_FRAMES)
      return;
    for (int k = 0; k < LANES; k++) begin
      if (sent_nodata[index][k])
        continue;
      soft_i = int'($signed(fec_soft[16*k+8 +: 8]));
      soft_q = int'($signed(fec_soft[16*k +: 8]));
      difference = fec_bits[2*k +: 2] ^ sent_bits[index][k];
      bits_counted += 2;
      bit_errors += difference[0] + difference[1];
      frame_bit_errors[frame] += difference[0] + difference[1];
      symbols_counted++;
      if (field_quadrant(soft_i, soft_q) != sent_quadrant[index][k]) begin
        quadrant_errors++;
        frame_quadrant_errors[frame]++;
        if (frame == step_frame)
          step_bins[sent_position[index] / 16]++;
      end
    end
  endtask

  task automatic drive_input();
    int index;
    bit sof;
    index = int'((edges + 1) % HISTORY);
    sof = traffic && (sent_cycles % 256 == 0);
    channel.phase += phase_walk * channel.gauss();
    channel.next_cycle(traffic, sof);
    for (int k = 0; k < LANES; k++)
      stk_data[28*k +: 28] = channel.lane_word[k];
    stk_valid = traffic;
    stk_sof = sof;
    sent_valid[index] = traffic;
    sent_frame[index] = int'(sent_cycles / 256);
    sent_position[index] = int'(sent_cycles % 256);
    for (int k = 0; k < LANES; k++) begin
      sent_bits[index][k] = channel.tx_bits[k];
      sent_quadrant[index][k] = channel.tx_quadrant[k];
      sent_nodata[index][k] = channel.tx_nodata[k];
    end
    if (traffic)
      sent_cycles++;
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      check_output();
      observe();
      drive_input();
    end
  endtask

  // Starts a measurement point: new channel, core reset, traffic from the fifth cycle on.
  task automatic start_point(int point_seed, real point_snr);
    channel = new(LANES, point_seed);
    channel.snr_db = point_snr;
    channel.fiber_axis = start_axis;
    channel.fiber_angle = fiber_start;
    channel.fiber_rate = fiber_rate;
    channel.phase = 0.2;
    traffic = 1'b0;
    sent_cycles = 0;
    for (int i = 0; i < HISTORY; i++)
      sent_valid[i] = 1'b0;
    bits_counted = 0;
    bit_errors = 0;
    symbols_counted = 0;
    quadrant_errors = 0;
    lost_cycles = 0;
    stray_cycles = 0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_bit_errors[i] = 0;
      frame_quadrant_errors[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      step_bins[i] = 0;
    gain_shift = 4'(gain);
    rst_n = 1'b0;
    armed = 1'b0;
    run_cycles(4);
    armed = 1'b1;
    rst_n = 1'b1;
    run_cycles(5);
    traffic = 1'b1;
  endtask

  // Runs until the output has passed the closing pilot of frame `last`.
  task automatic run_to_frame_end(int last);
    while (sent_cycles <= longint'(last + 1) * 256)
      run_cycles(1);
    traffic = 1'b0;
    run_cycles(LATENCY + 8);
  endtask

  // Counters once the frame tracker has closed frame `last`.
  task automatic run_until_closed(int last, output int slips, output int large_changes, output int missing,
                                  output int slots);
    while (sent_cycles < longint'(last + 1) * 256 + 1)
      run_cycles(1);
    run_cycles(M + 40);
    slips = int'(count_slips);
    large_changes = int'(count_large);
    missing = int'(count_missing);
    slots = int'(count_frames);
  endtask

  task automatic check_alignment();
    if (lost_cycles != 0 || stray_cycles != 0)
      $error("%0d valid cycles lost and %0d stray output cycles", lost_cycles, stray_cycles);
  endtask

  // RUNS

  task automatic run_ber();
    real point;
    real ber;
    real best;
    int index;
    bit found;
    int slips;
    int large_changes;
    int missing;
    int slots;
    found = 1'b0;
    best = 0.0;
    index = 0;
    $display("BER lanes=%0d m=%0d frames=%0d settle=%0d phase_walk=%g fiber_rate=%g gain=%0d",
             LANES, M, frames, settle_frames, phase_walk, fiber_rate, gain);
    for (point = snr_low; point <= snr_high + 1.0e-6; point += snr_step) begin
      start_point(seed + index, point);
      run_until_closed(settle_frames - 1, slips, large_changes, missing, slots);
      run_to_frame_end(settle_frames + frames - 1);
      ber = real'(bit_errors) / real'(bits_counted);
      $display("BER_POINT snr=%.1f bits=%0d errors=%0d ber=%.3e symbol_quadrant_errors=%.3e slips=%0d large_changes=%0d lost=%0d stray=%0d residual=%.2f",
               point, bits_counted, bit_errors, ber, real'(quadrant_errors) / real'(symbols_counted),
               int'(count_slips) - slips, int'(count_large) - large_changes, lost_cycles, stray_cycles,
               residual_degrees());
      check_alignment();
      if (!found && ber <= 2.0e-2) begin
        found = 1'b1;
        best = point;
      end
      index++;
    end
    if (found)
      $display("THRESHOLD snr=%.1f", best);
    else
      $display("THRESHOLD none");
  endtask

  task automatic run_slips();
    int slips [2];
    int large_changes [2];
    int missing [2];
    int slots [2];
    int bad;
    start_point(seed, snr);
    run_until_closed(settle_frames - 1, slips[0], large_changes[0], missing[0], slots[0]);
    $display("SLIP_SETTLED residual=%.2f slips=%0d large_changes=%0d", residual_degrees(), slips[0], large_changes[0]);
    run_until_closed(settle_frames + frames - 1, slips[1], large_changes[1], missing[1], slots[1]);
    bad = (slips[1] - slips[0]) + (large_changes[1] - large_changes[0]) + (missing[1] - missing[0]);
    $display("SLIP_RESULT lanes=%0d m=%0d record_level=%0d snr=%.1f phase_walk=%g fiber_rate=%g frames=%0d slips=%0d large_changes=%0d missing=%0d net_slip_frames=%0d per_100=%.2f ber=%.3e quadrant_errors=%.3e residual=%.2f",
             LANES, M, RECORD_LEVEL, snr, phase_walk, fiber_rate, slots[1] - slots[0], slips[1] - slips[0],
             large_changes[1] - large_changes[0], missing[1] - missing[0], bad,
             100.0 * real'(bad) / real'(slots[1] - slots[0]),
             real'(bit_errors) / real'(bits_counted), real'(quadrant_errors) / real'(symbols_counted),
             residual_degrees());
    check_alignment();
  endtask

  task automatic run_step();
    int slips;
    phase_walk = 0.0;
    fiber_rate = 0.0;
    fiber_start = 0.0;
    start_point(seed, snr);
    channel.phase = hold_degrees * DEGREE;
    while (sent_cycles < longint'(step_frame) * 256 + 128)
      run_cycles(1);
    channel.phase += step_degrees * DEGREE;
    run_to_frame_end(step_frame + 8);
    $display("STEP lanes=%0d record_level=%0d snr=%.1f hold=%.1f step=%.1f at frame %0d cycle 128", LANES, RECORD_LEVEL, snr,
             hold_degrees, step_degrees, step_frame);
    for (int f = settle_frames; f <= step_frame + 8; f++)
      $display("STEP_FRAME frame=%0d symbols=%0d quadrant_errors=%0d bit_errors=%0d",
               f, 256 * LANES, frame_quadrant_errors[f], frame_bit_errors[f]);
    for (int b = 0; b < 16; b++)
      $display("STEP_BIN cycles=%0d..%0d quadrant_errors=%0d", 16 * b, 16 * b + 15, step_bins[b]);
    check_alignment();
    slips = int'(count_slips);
    $display("STEP_RESULT slips=%0d large_changes=%0d offset=%0d", slips, count_large, offset);
  endtask

  task automatic observe_start(bit trace);
    observing = 1'b1;
    tracing = trace;
    last_outside = -1;
    worst_norm = 0.0;
    first_below = -1;
    tail_from = cycles * 3 / 4;
    tail_worst = 0.0;
    tail_sum = 0.0;
    tail_count = 0;
  endtask

  // Called once a cycle, in the cycle numbering of the specification.
  task automatic observe();
    int c;
    real norm;
    real angle;
    if (!observing || !armed || model.reset_second !== 1'b0)
      return;
    c = model.cycle;
    norm = norm_squared();
    angle = residual_degrees();
    if (distance(norm - 1.0) > 1.0 / 1024.0)
      last_outside = c;
    if (c >= norm_settle && distance(norm - 1.0) > worst_norm)
      worst_norm = distance(norm - 1.0);
    if (angle < 2.0 && first_below < 0)
      first_below = c;
    if (c >= tail_from) begin
      tail_sum += angle;
      tail_count++;
      if (angle > tail_worst)
        tail_worst = angle;
    end
    if (tracing && (c < 24 || (c < 1024 && c % 64 == 0) || c % 2048 == 0
                    || (c >= 260 && c <= 268)))
      $display("TRACE cycle=%0d norm_minus_one=%.6f residual=%.2f flips=%0d q=(%0d %0d %0d %0d)", c,
               norm - 1.0, angle, count_flips, $signed(quaternion[15:0]), $signed(quaternion[31:16]),
               $signed(quaternion[47:32]), $signed(quaternion[63:48]));
  endtask

  // Runs `cycles` cycles from a core reset with the fiber at `angle` about `axis`.
  task automatic observe_run(int point_seed, real axis [3], real angle, bit trace);
    phase_walk = 0.0;
    fiber_rate = 0.0;
    observe_start(trace);
    start_axis = axis;
    fiber_start = angle;
    start_point(point_seed, snr);
    while (model.cycle < cycles)
      run_cycles(1);
    observing = 1'b0;
  endtask

  task automatic run_norm();
    real axis [3];
    axis = '{0.0, 1.0, 0.0};
    preset_enable = 1'b1;
    preset_q = {24'd0, 24'd0, 24'd0, 24'(longint'($floor($sqrt(1.05) * 4194304.0 + 0.5)))};
    $display("NORM lanes=%0d snr=%.1f gain=%0d preset |q|^2=%.4f fiber 90 degrees about S2", LANES, snr,
             gain, real'(longint'($floor($sqrt(1.05) * 4194304.0 + 0.5)) >>> 8) ** 2 / 268435456.0);
    observe_run(seed, axis, 90.0 * DEGREE, 1'b1);
    preset_enable = 1'b0;
    $display("NORM_RESULT last_cycle_outside=%0d worst_from_%0d=%.6f bound=%.6f first_below_2deg=%0d tail_mean=%.2f tail_worst=%.2f",
             last_outside, norm_settle, worst_norm, 1.0 / 1024.0, first_below,
             tail_sum / real'(tail_count), tail_worst);
    if (worst_norm > 1.0 / 1024.0)
      $error("norm outside 2^-10 after cycle %0d", norm_settle);
    if (first_below < 0 || tail_worst > 5.0)
      $error("tracker did not converge");
  endtask

  task automatic run_flip();
    real axis [3];
    axis = '{0.0, 1.0, 0.0};
    $display("FLIP lanes=%0d snr=%.1f gain=%0d fiber half turn about S2", LANES, snr, gain);
    observe_run(seed, axis, PI, 1'b1);
    $display("FLIP_RESULT flips=%0d first_below_2deg=%0d tail_mean=%.2f tail_worst=%.2f", count_flips,
             first_below, tail_sum / real'(tail_count), tail_worst);
    if (count_flips == 0 || first_below < 0 || tail_worst > 5.0)
      $error("tracker did not recover from the false lock");
  endtask

  task automatic run_sphere();
    real target [3];
    real axis [3];
    real height;
    real radius;
    real turn;
    real size;
    int failures;
    failures = 0;
    $display("SPHERE lanes=%0d snr=%.1f gain=%0d points=%0d cycles=%0d", LANES, snr, gain, points, cycles);
    for (int p = 0; p < points; p++) begin
      // Fibonacci points for the image of S1
      height = 1.0 - 2.0 * (real'(p) + 0.5) / real'(points);
      radius = $sqrt(1.0 - height * height);
      turn = real'(p) * PI * (3.0 - $sqrt(5.0));
      target[0] = height;
      target[1] = radius * $cos(turn);
      target[2] = radius * $sin(turn);
      size = $sqrt(target[1] * target[1] + target[2] * target[2]);
      axis = '{0.0, -target[2] / size, target[1] / size};
      observe_run(seed + p, axis, $acos(target[0]), 1'b0);
      $display("SPHERE_POINT start=%.1f axis=(%.3f %.3f %.3f) flips=%0d first_below_2deg=%0d tail_mean=%.2f tail_worst=%.2f",
               $acos(target[0]) / DEGREE, axis[0], axis[1], axis[2], count_flips, first_below,
               tail_sum / real'(tail_count), tail_worst);
      if (first_below < 0 || tail_worst > 5.0)
        failures++;
    end
    $display("SPHERE_RESULT points=%0d failures=%0d", points, failures);
    if (failures != 0)
      $error("%0d starting rotations did not converge", failures);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "ber";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("snr=%f", snr));
    void'($value$plusargs("snr_low=%f", snr_low));
    void'($value$plusargs("snr_high=%f", snr_high));
    void'($value$plusargs("snr_step=%f", snr_step));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("settle=%d", settle_frames));
    void'($value$plusargs("phase_walk=%f", phase_walk));
    void'($value$plusargs("fiber_rate=%f", fiber_rate));
    void'($value$plusargs("fiber_start=%f", fiber_start));
    void'($value$plusargs("gain=%d", gain));
    void'($value$plusargs("step_frame=%d", step_frame));
    void'($value$plusargs("step=%f", step_degrees));
    void'($value$plusargs("hold=%f", hold_degrees));
    void'($value$plusargs("norm_settle=%d", norm_settle));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("points=%d", points));
    channel = new(LANES, seed);
    case (run_name)
      "ber": run_ber();
      "slips": run_slips();
      "step": run_step();
      "norm": run_norm();
      "flip": run_flip();
      "sphere": run_sphere();
      default: $error("unknown run %s", run_name);
    endcase
    $display("RUN DONE %s", run_name);
    $finish;
  end

endmodule
