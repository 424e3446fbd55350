Release 1.6 and the derivative's top after the window's reset rule
=================================================================

Release 1.6 is the RTL of release 1.5 with one change: the window holds the
active flag of every window centred before cycle 0 low, as the
specification's window rule gives (*Santolina-SVR specification*, Phase
estimator, Window: "Cycles before cycle 0 count as invalid"). The change
reaches both tops that use ``svr_window``: the main line, laid out anew and
signed off at 625 ps and at 689.655 ps, and the top of the twelve-lane
derivative, laid out anew with its lane unchanged. The derivative's bump map
was brought within the plan's allowance in the same pass.

WNS and TNS are at SS for setup and at FF for hold, in ps. Every run was made
on this machine at the flow's pinned thread counts.

The fault and its test
----------------------

``svr_window`` formed the flag of window ``n`` in cycle ``n+M`` from
``in_valid`` and the last ``2M`` valid bits, from the first cycle after the
internal reset on. In cycles 1 to ``M-1`` that flag belonged to the windows
``1-M`` to ``-1``, and it rose as soon as a symbol arrived in cycle 1.
``svr_unwrap`` then unwrapped these partial windows and moved its reference
before the window of cycle 0. The flag is now ANDed with ``started_q[M]``,
which the unit already kept for its cycles since reset (commit 257f1c9).

The bench's core reset run now ends with three core resets, of 3, 14 and 7
cycles, with the block idle and the settings at their reset values. From
cycle 1 on every lane carries S0 45, S1 -13, S2 0, S3 43, an outer point
whose fourth power lies at the unwrapping's branch cut (theta4 = 256), and
one of cycles 2 to M carries S2 = 3 (theta4 about 236): cycle 2, cycle M and
cycle (2+M)/2. Every output is compared with the reference model, and where
cycle 2 is pulled, lane 0 of the output of cycle 1 is held to the figure
that the specification gives (I 99, Q 102 at six lanes; I 98, Q 103 at
M = 3).

=======================  =========================================  ================
RTL                      six lanes (``santolina_svr``)              twelve lanes
                                                                    (``santolina_svr_x12``)
=======================  =========================================  ================
before the change        each of the three resets fails alone:      each fails alone:
                         lane 0 9b64 (I -101, Q 100) where 6366     9a62 where 6267
                         is due, 65 output cycles differ from the   is due, 65 cycles
                         model                                      differ
with the change          the run passes, 0 cycles differ            passes, 0 differ
=======================  =========================================  ================

A probe outside the tree, the bench with 130 core resets of 1 to 14 cycles,
each followed by random Stokes words, valid bits (one cycle in eight idle)
and ``stk_sof`` (one in 97) from cycle 1 on, every output compared with the
model, read these counts of differing output cycles:

==========  =========================  ==================
Lanes       RTL before the change      with the change
==========  =========================  ==================
6           622, 1,083 and 620         0, 0 and 0
12          624, 279 and 461           0, 0 and 0
==========  =========================  ==================

for simulator seeds 1, 2 and 3. No other unit processes cycles before cycle 0
in a way that the outputs show in these runs; the probe is not a proof of it.

Tests against earlier releases
------------------------------

The lane counts test and the ring mutants compare the tree's window with
release 1.3's, and ``make equiv-release`` proves every unit equal to release
1.4's. 1.3's and 1.4's windows now first take the same rule through
``scripts/mend_window.py``, which fails where its edits do not apply once:

* lane counts at 6 to 14 lanes passes against the mended 1.3 window; against
  the unmended one it failed on the past rings' stage loads right after the
  first reset, and the tree's window before the change fails against the
  mended one;
* ring mutants: 39 of 39 killed;
* ``make equiv-release``: all 20 units proved equal to 1.4's with the mended
  window; without the mend ``svr_window`` is not proved;
* ``make equiv-x12`` proves the derivative's RTL equal to the main line's at
  twelve lanes as commit 257f1c9 holds it (4 proofs); against release 1.5's
  RTL (b95cfb7) the top's proof fails at lane 0's ``window_sum[35]``.

Main line
---------

The first layout of the new RTL (flow inputs of commit ae9fdf2, 100,416
cells from synthesis) routed cleanly, ended at +11.6 ps on sign-off's timer
at 625 ps and passed the whole 1.6 GHz sign-off (28 checks), but its lane 2
region stood at 60.1% after global placement (1,801.1 um2 on 2,997.9 um2 of
rows), and ``make check-floorplan`` failed. Every stripe of the floorplan is
rounded to whole rows alike, 72 rows where 71.86 were due, so the two stripes
beside the tracker took the rounding (2,997.9 and 3,020.4 um2 of rows against
3,030.1 for the others). Commit 47f4795 moves their boundary and the
tracker's foot by whole rows to split their rows evenly, and fills the tracker
fence 2 points under the logic fill instead of 3, since the fence stood at
58.3% after global placement. The even split alone, tried first, left lane 2
at 60.003% with 15 spare groups in it instead of 12. With both, the regions
read 59.1 to 59.6% and the tracker's 59.3%.

Release 1.6 layout, by stage (flow inputs of commit 47f4795; the router's
extraction up to the ECO stage, the final row on the open extractor's SPEF):

=====================================  ========  ========  ======  ========  =======
Stage                                  setup     TNS       hold    overflow  markers
=====================================  ========  ========  ======  ========  =======
placed, before repair                  -188.3    \-        \-      \-        \-
placed, after repair                   +12.5     0         \-      \-        \-
clock tree, after repair               -20.3     -876.7    +9.8    \-        \-
global route, before repair            -30.8     -1,509.2  -0.7    0         \-
global route, after repair             -23.2     -2,609.1  +4.8    0         \-
routed, extracted, before the ECO      -16.4     -689.6    +7.2    0         0
after the ECO stage                    -0.2      -0.2      +10.0   0         0
final timing (final extraction)        +5.8      0         +9.3    0         0
=====================================  ========  ========  ======  ========  =======

100,410 cells from synthesis (100,416 counted with the SRAM wrappers),
115,858 after routing with 2,016 spares, SLVT 27.5% of the final netlist.
The ECO stage found no chain ending on a register without reset and moved no
chain end. Two builds from an empty folder gave the same ``final.def`` by
checksum. The worst path at 625 ps runs in the tracker, from
``accumulator_q[1][13]`` to ``increment_low_q[2][21]`` (21 cells).

The two grades' whole sign-off runs were first started side by side on this
layout. Both failed the ``rtl`` check alone: 3,602 registers of the RTL, the
lane fronts' ``product_high_q`` among them, found no partner in the netlist,
and 1,772 registers behind them were left unproved, though the same
synthesized netlist had passed that check in the run of the first layout,
which ran beside the derivative's top. Run one after the other, as
``make signoff`` runs them, the results are:

=================================  ======================  ======================
Figure                             625 ps                  689.655 ps
=================================  ======================  ======================
verdict                            SIGNOFF FAIL: 27 of 28  SIGNOFF FAIL: 27 of 28
                                   pass, ``rtl`` fails     pass, ``rtl`` fails
setup at SS (func, shift)          +5.8, +243.9            +70.4, +307.9
hold at FF                         +9.3                    +9.3
port registers off the mean        14.1 (limit 31.3)       14.1 (limit 34.5)
clock tree at SS                   skew 34.6, insertion    the same
                                   291, slew 32
power on the workload              98.38 mW, 15.9 clock    91.82 mW, 14.6 clock
static drop                        1.73% VDD, 1.90% VSS    1.61% VDD, 1.74% VSS
mutants                            27 of 30, 19 of 20      27 of 30, 19 of 20
=================================  ======================  ======================

The ``rtl`` check of the failing runs went through a second reading of the RTL
(``read_slang-optimised`` in its folder), under which the lane fronts'
``product_high_q`` and ``product_low_q``, the window's prefixes and the
tracker's ``group_coef_q`` (named by its output net ``coef`` there) found no
partner, 3,602 registers in all, and 1,772 next states behind them read as
different. ``signoff run signoff/santolina_svr_1600.toml --only rtl`` on the
first layout of the same synthesized netlist (same ``synth.v`` by checksum)
passed again, 7 of 7 items on 61,290 compare points, without that second
reading. On the 1.6 layout ``make equiv`` proves ``final.v`` equal to the RTL
with ``scan_en`` at 0 (61 s), and sign-off's ``equiv`` (final against
synthesized netlist) and ``gatesim`` (12 runs from four starts) pass. The item
is a ``tool:`` row of ``signoff/pending``; no run was made with the row in
place.

On that layout ``make compare-slack`` read the flow's final timing 0.0 ps from sign-off's at
625 ps (100 worst endpoints at most 4.7 ps apart), and ``make check-views``
passes both folders (SPEF +0.0%, clk setup 5.8 against 5.8 ps and 70.4 against
70.4 ps). ``make check-top-read`` passes both folders, every own check passes
on the build, and ``make power-glitch`` at 625 ps adds 8.73 mW (9.6%) over
91.31 mW on the whole workload.

Second layout: array names as sign-off reads them
-------------------------------------------------

Sign-off's ``rtl`` check reads the RTL with its own reader, which names the
bits of an unpacked array by the first index and a bit that counts the other
indexes in (``product_high_q[2][46]`` for ``product_high_q[2][2][14]`` of a
``[3][3]`` array of 16-bit words), and a one-dimensional array as one vector.
Synthesis named them by element. The retried check on the build of 47f4795
(``signoff run signoff/santolina_svr_1600.toml --only rtl``, 516 s) ended as
before, OPEN on the pending row with the same 3,602 unpaired registers.
Commits 9827970 and 0a9bc8e have the six-lane top's synthesis name the bits of
unpacked arrays as that reader does; the derivative's lane and top synthesize
to the same netlists by checksum as before. In the trial build's netlist
378 of the 3,602 names still differ from the reader's: the tracker's 324
coefficient registers, which synthesis names after the tracker's port
``coef`` and the reader after the top's net of that name, 48 of the tracker's
``delayed_q`` and 6 ``direction_word`` bits. The check, which also pairs
renamed registers, passed on that build (7 of 7 items, 511 s).

The new netlist has 99,804 cells against 100,410 and the same 20,022 flops.
Layout of the flow inputs of commit 0a9bc8e, by stage (the router's extraction
up to the ECO stage, the final row on the open extractor's SPEF):

=====================================  ========  ========  ======  ========  =======
Stage                                  setup     TNS       hold    overflow  markers
=====================================  ========  ========  ======  ========  =======
placed, before repair                  -101.7    \-        \-      \-        \-
placed, after repair                   +13.0     0         \-      \-        \-
clock tree, after repair               -25.6     -5,241.2  +6.7    \-        \-
global route, before repair            -30.2     -7,145.3  -3.6    0         \-
global route, after repair             +11.0     0         +10.0   0         \-
routed, extracted, before the ECO      +12.2     0         +8.6    0         0
after the ECO stage                    +12.0     0         +10.0   0         0
final timing (final extraction)        +15.9     0         +9.5    0         0
=====================================  ========  ========  ======  ========  =======

117,663 cells after routing with 2,070 spares (115 groups: 85 on the
lattice, 30 added for reach, 3 more than on the layout of 47f4795), SLVT
27.5%; every region at most 59.6% after global placement. A build in another
folder from the same inputs gave the same ``final.def`` by checksum. The
worst path at 625 ps runs in lane 1's vectoring CORDIC, from
``g_stage[1].y_q[2]`` to ``g_stage[2].x_q[13]``.

Whole sign-off runs with ``--record``, one after the other (``make
signoff-1600`` and ``make signoff-1450``), on that build::

  SIGNOFF PASS santolina_svr_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=99804 ... power_mw=98.867 period_ns=0.625 setup_slack_ns=0.015928 hold_slack_ns=0.009558 ...
  SIGNOFF PASS santolina_svr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=99804 ... power_mw=92.293 period_ns=0.68966 setup_slack_ns=0.077808 hold_slack_ns=0.009558 ...

=================================  ======================  ======================
Figure                             625 ps                  689.655 ps
=================================  ======================  ======================
verdict                            SIGNOFF PASS, 28        SIGNOFF PASS, 28
setup at SS (func, shift)          +15.9, +271.2           +77.8, +335.2
hold at FF                         +9.6                    +9.6
port registers off the mean        12.4 (limit 31.3)       12.4 (limit 34.5)
clock tree at SS                   skew 38.4, insertion    the same
                                   280, slew 32
power on the workload              98.87 mW, 15.4 clock    92.29 mW, 14.1 clock
static drop                        1.81% VDD, 1.67% VSS    1.65% VDD, 1.53% VSS
rtl                                7 of 7 items            7 of 7 items
mutants                            27 of 30, 19 of 20      27 of 30, 19 of 20
=================================  ======================  ======================

The ``rtl`` check proves 17,511 of 20,048 registers' next states and all
outputs, clocks, resets and macro inputs; 2,537 of its 60,534 compare points
(products of the lane fronts and the tracker among them) rest on its 64
random runs of 20,000 cycles, which found no difference.

Own checks on the same build: the floorplan check (57.30%, worst region
59.6%), ``make vt-mix`` (27.5%), ``make clock-gating`` (14,060 of 20,252
registers behind 369 gates), ``make equiv`` (83 s), ``make scan-shift``,
``make four-state``, ``make check-spares`` (115 groups, worst 14.661 um),
``make compare-slack`` (WNS 0.1 ps apart in setup, 0.0 in hold; the 100
worst endpoints at most 0.6 and 0.1 ps apart), ``make check-views`` (SPEF
+0.0%, clk setup 15.9 against 15.9 ps and 80.5 against 77.8 ps) and ``make
check-top-read`` on both views folders pass. The RTL's own tests, unit tests
and mutants and ``make equiv-release`` rest on the RTL, which did not change
since their runs on 47f4795.

``make power-glitch`` fails at both grades. The timed run of the routed
netlist (cell and wire delays at TT from the final SPEF, flops from random
values) reads ``fec_valid`` as x at output cycle 4, where the model gives 0,
and every later output cycle matches; the zero-delay run passes. On the
layout of 47f4795 the same check passed. A 6 ns probe of the timed run
(the same command with a waveform dump) shows ``fec_valid`` at 1 from its
random start, x from 2.240 ns, when the output register clocks an unknown
input before the core's two-flop reset synchronizer has reset it, and 0 from
the next edge at 2.866 ns on. The bench compares outputs from its cycle 4
(2.504 ns), while in the timed run the DUT's clock is delayed 0.383 ns so
that the outputs are sampled at their required time; the register's state
before the internal reset reaches it is not defined by the interface (both
clocks must run while a reset is asserted). The check stays failing. The
figures that the failing runs wrote add 8.58 mW (9.3%) at 625 ps and
7.95 mW (9.4%) at 689.655 ps on the whole workload.

A plain ``make signoff`` in a clean clone of commit 9a7a14b (the same flow
inputs as 0a9bc8e), with ``build/`` an empty folder and the thread counts of
the flow, built a final DEF identical by checksum to the build above
(``1818237f9e45734be41e2329a721852e``), and both whole sign-off runs gave
``SIGNOFF PASS santolina_svr_1600: 28 passed`` and ``SIGNOFF PASS
santolina_svr: 28 passed``. The own checks that it runs (``make
compare-slack``, ``make check-views``, ``make check-top-read``, the floorplan
and Vt checks, clock gating, ``make equiv``, ``make scan-shift``, ``make
four-state``, ``make check-spares``, the frame and status tests, the unit
tests and mutants, ``make equiv-release``) passed, and the selftest caught
all 55 failing cases, the swapped-pin netlist of the equivalence check among
them (an AO21 gate of the register port, refused as not equal). It took
146 min 17 s, the first 53 minutes beside a CI run of the same commit in
another clone. ``make power-glitch`` is not part of it and was not rerun.

Derivative
----------

Top. The first build of the top with the new window (the inputs of commit
ae9fdf2) synthesized to 44,598 cells where 244b9c6 gave 45,119 (the frame
buffer 513 fewer, the window the same within 28 cells), placed with -325.8 ps
at ``u_window.g_part[0].total_q[13]`` before repair (-187.3 for 244b9c6),
and every repair stopped with room left in the core: the layout tool's log
put 1% of the period at 1.5 to 2.7% of area at its default price of
1.2 area points a period point. It ended at -23.3 ps in the flow and -13.9 ps
on the final extraction, the worst paths the tracker's accumulator into its
cross products (-12.7 ps, 27 cells) and the window's values into its total
(-11.3 ps). The specification fixes the top's outline with its cells at 56%
of the core, so cell area counts for little there. Commit 6b592c6 prices 1%
of the period at 10% of cell area for the top's repairs (the tool gives 10 to
30 where area does not count and the core has room):

=====================================  ==============  ==============
Stage                                  price 1.2       price 10
=====================================  ==============  ==============
placed, before repair                  -325.8          -430.9
placed, after repair                   -18.7           +9.7
clock tree, after repair               -52.2           -17.6
global route, after repair             -54.0           +2.4
routed, extracted, before the ECO      -36.0           -0.5
after the ECO stage                    -23.3           +10.5
final timing (final extraction)        -13.9           +19.2
hold at FF after the ECO stage         +5.9            +10.2
hold at FF, final extraction           not timed       +9.1
cells after the ECO stage              82,028          84,828
SLVT after the ECO stage               19.8%           27.5%
=====================================  ==============  ==============

Both routed with 0 overflow and 0 router markers. The lane was rebuilt from
an empty folder with the same ``final.def`` by checksum as before, and its
sign-off figures are those of 244b9c6.

Bump map. The plan puts each rail's bumps on a 50 um grid with the other rail
half a pitch off, at most one bump a rail per 2,500 um2, 22 a rail on
57,153.6 um2. The map had 8 by 6 sites, 24 a rail, with the other rail
31.5 um away. It now has 8 by 5 sites, 37.8 um apart both ways, 20 a rail,
each rail's own nearest bump 53.5 um away and the other rail's 37.8 um,
with 420 feed points on VDD and 414 on VSS. Only the feed points changed.

Sign-off of the derivative, whole runs with ``--record``, the lane's before
the top's:

=================================  ======================  ======================
Figure                             lane ``svr_lane_x12``   top ``santolina_svr_x12``
=================================  ======================  ======================
verdict                            SIGNOFF PASS, 26        SIGNOFF PASS, 29
setup at SS, hold at FF            +23.0, +10.4            +19.3, +9.0
power on the workload              7.637 mW                181.22 mW
static drop (sign-off, own die)    \-                      2.34% VDD, 1.95% VSS
mutants                            lane bars met           27 of 30 (2 equivalent),
                                                           20 of 20 control
=================================  ======================  ======================

Checks across both levels on that build: the floorplan check with the bump
map (20 and 20 bumps against 22, 53.5 and 37.8 um) and sign-off's feed points
against the build's; flat timing +19.2 ps setup at SS and +9.1 ps hold at FF
in ``func``, +221.1 and +9.1 ps in ``shift``, TNS 0; the drop of each lane
copy, the top's at its supply pins plus the lane's own worst, at most 8.89 mV
(1.27%) on VSS of copy 7, against 3% in all (2.4% for the top, 0.6% for the
lane); power by level 89.6 mW of the top's own and 91.6 mW for the twelve
copies, 181.2 mW, 10.41 pJ a symbol against the plan's 10.4 (+0.1%); clock
gating 70.5% of 34,293 registers; scan shift through 16 chains of 33,719
flops; four-state reset of RTL and netlist; the lane's and the top's
netlists proved equal to their RTL; frame buffer mutants at 12 lanes 5 of 5.

The x12 selftest's case for the top's netlist proof swapped the inputs of the
first AOI21 of the register port (``u_regs._0921_``); on this build the proof
found no answer in its 900 s, which fails the check but names no difference.
The case now swaps the first such gate of the output stage, which the proof
refutes at ``fec_soft[0]``.
