Model runs
==========

These runs put the reference model (``model/santolina_svr_model.sv``) behind the channel of
``model/svr_channel_pkg.sv`` and measure what the algorithms of the specification deliver at 6
lanes, the lane count in use: the threshold SNR, the slip rate (R1), the cost of a forced slip
(R3), the renormalization of the tracker (R5), the false-lock correction and the acquisition from
12 starting rotations. The model follows the specification bit for bit, so these figures stand
for the RTL as well.

Set-up
------

The testbench ``model/model_runs_tb.sv`` drives a valid cycle every cycle with a pilot every 256
cycles. It compares ``fec_bits`` with the bits that were sent, and the quadrant of ``fec_soft``
with the quadrant that was sent. The pilot and the symbol after it carry no data and are left out,
and so are the first frames while the tracker settles (16 frames for the BER, 24 for the slips).
The core settings are the reset values (``TRACK_EN`` and ``FLIP_EN`` set, ``GAIN_SHIFT`` 6,
``RING_LOW`` 25, ``RING_HIGH`` 38) unless a table says otherwise. Each run keeps one set of
settings, applied before its first core reset.

The channel adds complex Gaussian noise to both the carrier and the signal field, with the SNR
taken as the mean signal power over the noise power of one polarization. Two kinds of drift run at
once:

* Phase. Because the carrier travels with the signal, the laser phase noise cancels in
  ``S2 + jS3`` and the residual phase drifts slowly. The nominal drift is a random walk of 1e-4
  rad per cycle (standard deviation). The fast case is 1e-2 rad per cycle, the spread that a 23 kHz
  linewidth would give over one cycle if it did not cancel.
* Fiber. The fiber rotates at 1e-5 rad per cycle (14.5 krad/s, a fast rate for aerial fiber)
  about the axis (0.36, 0.48, 0.8), starting from 0.3 rad.

``scripts/model_runs.sh`` builds the testbench with the simulator and runs the runs three at a
time, one thread each. ``scripts/model_runs.sh`` alone runs ``ber slips step norm flip sphere``,
and a list of these names runs only those. A build is named by its lane count, and the model in
it is exactly as specified (window half-width ``M = ceil(36 / LANES)``, slip record level 128).
Builds named ``LANES_M_LEVEL`` override the two model-run parameters and are used only to repeat
the first runs (see `First runs`_). Each run writes its log and its exact command line to
``build/model/logs/NAME.log`` and ``NAME.log.cmd``. Every run uses a fixed seed, so it repeats
exactly. The whole set, builds included, takes about 4 minutes.

==================  =======  ==========================================================================
Run                 Build    Arguments of ``build/model/runs_BUILD/model_runs``
==================  =======  ==========================================================================
ber_6, ber_12       6, 12    ``+run=ber +snr_low=8 +snr_high=20 +frames=100 +settle=16 +seed=11``
slips_LANES         LANES    ``+run=slips +snr=16.0 +frames=4000 +settle=24 +seed=21``
slips_LANES_fast    LANES    ``+run=slips +snr=16.0 +frames=4000 +settle=24 +seed=22 +phase_walk=0.01``
step_STEP           6        ``+run=step +snr=16.0 +hold=44 +step=STEP +step_frame=12 +settle=8 +seed=31``
norm                6        ``+run=norm +snr=16.0 +gain=2 +cycles=16384 +norm_settle=64 +seed=41``
flip                6        ``+run=flip +snr=16.0 +gain=6 +cycles=8192 +seed=51``
sphere              6        ``+run=sphere +snr=16.0 +gain=6 +points=12 +cycles=32768 +seed=61``
==================  =======  ==========================================================================

The SNR of every run after ``ber_6`` is the threshold that ``ber_6`` finds, which the script
passes on.

Threshold SNR
-------------

Each point covers 100 frames after 16 frames of settling, which is 306,808 bits at 6 lanes and
614,020 at 12 (runs ``ber_6`` and ``ber_12``). A net-slip frame is one whose closing pilot differs
from its opening offset (SLIPS plus LARGE_CHANGES).

=====  =========  ===============  ========  =========  ========
SNR    BER, 6     Quadrant errors  Net-slip  BER, 12    Net-slip
       lanes      rate, 6 lanes    frames    lanes      frames
=====  =========  ===============  ========  =========  ========
12.0   9.03e-2    1.42e-1          30        8.94e-2    39
13.0   6.59e-2    8.50e-2          20        6.67e-2    29
14.0   4.65e-2    4.88e-2          4         4.65e-2    7
14.5   3.80e-2    3.96e-2          2         3.73e-2    7
15.0   3.04e-2    3.14e-2          2         3.03e-2    3
15.5   2.29e-2    2.34e-2          0         2.33e-2    0
16.0   1.84e-2    1.89e-2          1         1.77e-2    0
16.5   1.26e-2    1.28e-2          0         1.32e-2    0
17.0   9.84e-3    9.97e-3          0         9.68e-3    0
18.0   4.39e-3    4.41e-3          0         4.27e-3    0
19.0   1.89e-3    1.90e-3          0         1.79e-3    0
20.0   6.58e-4    6.65e-4          0         5.47e-4    0
=====  =========  ===============  ========  =========  ========

The sweep ran from 8 to 20 dB in 0.5 dB steps, and the rows left out follow the same trend. The
threshold SNR, the lowest SNR with a BER of at most 2e-2, is 16.0 dB at both lane counts. The BER
counts the differential bits, so a slip costs one symbol pair there, while the quadrant error rate
counts every symbol that leaves the corrector in the wrong quadrant. Below 14 dB slips dominate.

At 6 lanes the tracker lags the fiber by about 1.6 degrees, against under 1 degree at 12 lanes,
because the loop gain scales with the lane count and the lag is the fiber rate over the gain. The
BER at the two lane counts agrees within the scatter of the points, so the lag costs nothing
measurable at ``GAIN_SHIFT`` 6.

R1: slips at the threshold
--------------------------

Each run covers 4,000 frames after 24 frames of settling at 16.0 dB (runs ``slips_LANES`` and
``slips_LANES_fast``, 10 to 27 seconds each). The count includes frames with a missing closing
pilot (there were none). The bar is 1 frame in 100.

=====  ===  =======  ========  ===============  =======  =========
LANES  M    Window   Phase     Net-slip frames  Per 100  BER
=====  ===  =======  ========  ===============  =======  =========
6      6    73       nominal   3                0.07     1.79e-2
6      6    73       fast      6                0.15     1.79e-2
12     3    73       nominal   3                0.07     1.78e-2
12     3    73       fast      7                0.17     1.78e-2
14     3    85       nominal   1                0.03     1.71e-2
14     3    85       fast      2                0.05     1.71e-2
=====  ===  =======  ========  ===============  =======  =========

The window is counted in symbols. Every case meets the bar with a wide margin. The worst count,
7 in 4,000 frames, puts the rate below 0.36 per 100 at 95% confidence, and 3 in 4,000 below 0.22.
The fast phase walk raises the count from 3 to 6 at 6 lanes and from 3 to 7 at 12 lanes.

R3: a forced slip
-----------------

The channel phase is held at 44 degrees with noise at 16.0 dB, the fiber is still, and at cycle
128 of frame 12 the phase steps by +50, +60 or +80 degrees (runs ``step_50``, ``step_60`` and
``step_80``, 6 lanes). The fourth-power estimate follows the short way, so ``U`` moves by -40, -30
or -10 degrees, a quarter turn short of the field, which leaves a slip of one quadrant. Quadrant errors per frame of 1,536 symbols:

=====  ========  ========  ========  ====================
Step   Frame 11  Frame 12  Frame 13  Bit errors, frame 12
=====  ========  ========  ========  ====================
+50    32        26        33        50
+60    32        36        32        52
+80    32        774       24        51
=====  ========  ========  ========  ====================

Frames 8 to 20 other than frame 12 hold 18 to 37 errors each, which is the noise floor. In every
case the closing pilot of frame 12 shows the slip (one SLIPS count), and frame 13 opens with the
new offset. At +50 and +60 degrees the estimate crosses the level of 128 (22.5 degrees) at the
step, so the record splits frame 12 at the right cycle and the frame stays at the noise floor. The
+60 degree step leaves 11 errors in the 16 cycles after it, while the window straddles the step.

At +80 degrees the estimate moves by only 10 degrees and makes no record, so the last 128 cycles
of frame 12 (768 symbols) keep the old offset. No level can tell such a step from noise, and the
specification accepts it. The differential bits hardly notice, because a constant quadrant error
turns into a single wrong step.

R5: renormalization at the largest gain
---------------------------------------

The quaternion accumulator is preset to ``(sqrt(1.05), 0, 0, 0)`` (squared norm 1.0499 after
rounding), the fiber is turned by 90 degrees about S2, ``GAIN_SHIFT`` is 2 and the SNR is 16.0 dB
(run ``norm``, 6 lanes). Cycles are counted as in the specification, and the first increment
shows in cycle 19.

=====  ===============  ==================
Cycle  ``|q16|^2 - 1``  Residual (degrees)
=====  ===============  ==================
0      0.04992          90.0
4      0.03360          90.0
8      0.01741          90.0
12     0.00550          90.0
15     0.00147          90.0
16     0.00086          90.0
18     0.00000          90.0
64     0.00002          87.0
128    0.00006          83.4
256    0.00005          69.9
512    0.00006          29.1
768    -0.00002         6.0
896    0.00001          3.2
=====  ===============  ==================

The residual is the angle between S1 and its image through the fiber and the derotator. The squared
norm is within 2^-10 (0.00098) of 1 from cycle 16 on and never leaves it in the 16,384 cycles of
the run. The largest deviation from cycle 64 on is 0.00021, and the run asserts the bound of
2^-10 from that cycle. The tracker is below 2 degrees from cycle 948. Over the last quarter of the
run the residual averages 0.82 degrees and peaks at 2.2 degrees, which is the noise of the largest
gain at the threshold SNR.

False lock and acquisition
--------------------------

With the fiber at a half turn about S2 and the identity start (run ``flip``, 6 lanes,
``GAIN_SHIFT`` 6, 16.0 dB), the tracker sits at 179.9 degrees through the first block. The sum
``F`` of block 0 is negative, so cycle 263 applies the flip, and in cycle 264 the residual is 0.08
degrees, with one FLIPS count. Over the last quarter of the 8,192 cycles it peaks at 0.51 degrees.

For the acquisition, run ``sphere`` places the image of S1 on 12 points spread evenly over the
sphere and turns the fiber about an axis in the S2-S3 plane to reach each one, at ``GAIN_SHIFT``
6. The loop gain at 6 lanes is half that at 12, so each start runs for 32,768 cycles. Every start
converged:

================  =====  ====================  =====================
Start (degrees)   Flips  Below 2 degrees from  Last quarter, worst
================  =====  ====================  =====================
23.6              0      7194                  0.33
41.4              0      9298                  0.33
54.3              0      10382                 0.43
65.4              0      11544                 0.54
75.5              0      12888                 0.51
85.2              2      14894                 0.35
94.8              5      15267                 0.39
104.5             1      12828                 0.38
114.6             1      11603                 0.36
125.7             1      10132                 0.40
138.6             1      9114                  0.34
156.4             1      6879                  0.44
================  =====  ====================  =====================

Starts beyond 90 degrees use the flip, and near 90 degrees the flip can fire several times before
the tracker settles. The slowest start takes 15,267 cycles (10.5 us), about twice as long as at 12
lanes.

First runs
----------

The first runs were made against the earlier text of the specification, with 12 lanes in use, the
window ``M = ceil(24 / LANES)``, ``theta4`` taken as the angle of ``W`` and slip records at a level
of 256. They found three faults, and the present text carries the fixes. The figures in this
section come from that earlier text and its model, at the threshold of 16.5 dB that was measured
at 12 lanes with the window of 49 symbols.

* Half turn of ``theta4``. The fourth powers of the diagonal points point along the negative real
  axis, so ``U`` came out an eighth of a turn off and every decision was a guess. From 16.5 to
  28.5 dB the BER was 0.249 to 0.252 and the quadrant error rate 0.50, with 20 to 27 slips in 40
  frames (run ``spec``, ``+run=ber +snr_low=16.5 +snr_high=30 +snr_step=4 +frames=40 +settle=16
  +seed=11``), and 98 net-slip frames in 200 (run ``slips_12_0``, ``+run=slips +snr=16.5
  +frames=200 +settle=16 +seed=21``). The angle is now that of ``-W``.
* Window of 49 symbols. The slip rate followed the window length rather than the lane count, and
  49 symbols met the bar with little margin. The table below gives net-slip frames in 4,000 at
  16.5 dB (runs ``slips_BUILD`` with ``+run=slips +snr=16.5 +frames=4000 +settle=24 +seed=21``,
  and ``+seed=22 +phase_walk=0.01`` for the fast case). The window is now ``M = ceil(36 / LANES)``.
* Level of 256. A step of +50 or +60 degrees moves the estimate by 40 or 30 degrees, which never
  crosses 45 degrees, so the slipped half of the frame kept the old offset. At 12 lanes frame 12
  had 1,486 and 1,560 quadrant errors of 3,072 with the level of 256, against 59 and 60 with the
  level of 128, and a noise floor of 33 to 75 (runs ``step_STEP`` and ``step_STEP_level_128``,
  ``+run=step +snr=16.5 +hold=44 +step=STEP +step_frame=12 +settle=8 +seed=31``). The level is now
  128.

=====  ===  =======  =======  ==========
LANES  M    Window   Nominal  Fast
=====  ===  =======  =======  ==========
6      4    49       30       31
12     2    49       27       40
14     2    57       13       9
12     3    73       1        3
6      6    73       1        1
=====  ===  =======  =======  ==========

``scripts/model_runs.sh earlier`` repeats the nominal rows at 49 symbols and the steps at the level
of 256 with the present model, in the builds ``6_4_256`` and ``12_2_256``. It gives the same
figures to the last digit (30 and 27 net-slip frames, and the same errors in every frame of the
steps). Starting the angle accumulator from the other half turn adds exactly 256 to ``theta4``,
which is what the first runs did to find the fix. The half-turn figures cannot be repeated,
because the model no longer computes the angle of ``W``.

Model checks
------------

The model was compared with a separate reading of the specification, written in Python for the
purpose and updated to the present text, on 9,000 cycles at 6 lanes. The stimulus came from the
channel at 15 dB, with 600 cycles at 11 dB, and held a core reset, a flip in each half, phase
steps of +55 and -52 degrees, four slips with records, a large change, missing and off-slot pilots,
a realignment, a gap of 100 cycles and scattered invalid cycles. The outputs, counters, quaternion,
``aligned`` and ``offset`` agreed in every cycle, in the two-state and the four-state simulator.
The counters were compared at the model's own delay (``M + 30`` cycles after the frame tracker's
cycle), which the specification does not fix. The same check found 145 differing cycles in a model
with the level of 256 and 8,395 in a model with the angle of ``W``. The Python reading was not
kept.

Not run
-------

* LANES = 8 and 10.
* The threshold SNR at 14 lanes, and at any gain other than 6.
* Slip rates away from the threshold SNR, and R1 with the fiber faster than 1e-5 rad per cycle.
* Changes of the settings during traffic, and the register port, which the model does not hold.
* Any comparison with the RTL, which is the testbench's job.
