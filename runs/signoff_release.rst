Release sign-off runs
=====================

Release 1.0 is built and signed off by ``make signoff SIGNOFF_ARGS="-j 8
--record"`` from a clean checkout, with ``build/`` an empty folder. The
target rebuilds the block from synthesis to the GDS and the hand-off views,
runs the whole sign-off, and then the project's own checks: slack
correlation, views, floorplan and pin files, threshold mix, clock gating,
equivalence, scan shift, four-state reset and the selftest.

Three such runs were made. The layout of the first differs from the later
two only in one scan chain's tail, and the last two gave the same figures.
The last, on commit 520bac2, is the release run, and its ``--record`` wrote
``runs/signoff.csv``.

=======  ============  ================  ====================================================================
Commit   Took          Sign-off verdict  Own checks
=======  ============  ================  ====================================================================
b8c958a  about 40 min  SIGNOFF PASS      scan shift failed on chain 14
5ae93f4  44 min        SIGNOFF PASS      all passed but the selftest, whose four-state case could not be made
520bac2  42 min        SIGNOFF PASS      all passed, 14 of 14 selftest cases caught
=======  ============  ================  ====================================================================

* In the first build the scan re-stitch joined the tail of chain 14 between
  the two inverters of a pair that placement repair had put ahead of the
  port buffer, so ``scan_out[14]`` carried the complement of its last flop.
  The scan-shift check failed with 3,950 errors on that chain, while
  sign-off's equivalence check, which leaves ``scan_out`` out, passed. The
  walk from ``scan_out`` now stops at inverters (commit 5ae93f4).
* In the second the selftest's four-state case still looked for the reset
  of the frame buffer's flags as they were written before the flag groups
  got their clock gates. The case now removes the groups' reset, and the
  four-state check fails on it again (commit 520bac2).

Verdict of the release run
--------------------------

The check lines below are a subset, in the order of the report; all 28
passed.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS santolina_svr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=========================================  ===================  ===================
Figure                                     Second whole run     Release run
                                           (12859ff)            (520bac2)
=========================================  ===================  ===================
setup slack at SS, ``func`` (ps)           +25.5                +14.6
setup slack at SS, ``shift`` (ps)          +286.1               +229.5
hold slack at FF, both modes (ps)          +7.7                 +9.4
clock skew, insertion at SS (ps)           52.5, 277.3          36.7, 280.0
port registers off the mean (ps)           17.7                 17.0
drop on VDD, VSS                           1.67%, 4.01%         2.31%, 1.92%
power on the workload (mW)                 125.2                114.3
clock tree power (mW)                      17.8                 16.4
synthesized cells                          98,031               97,501
cells of the routed netlist                139,431              109,396
cell area (um2), utilization               19,771, 68.5%        17,293, 60.8%
wire length (mm)                           584.0                521.8
coverage, lines and branches               97.8%, 96.4%         97.9%, 96.7%
mutants caught                             29 of 30, 19 of 20   29 of 30, 19 of 20
DRC, router markers                        0, 0                 0, 0
verdict                                    FAIL (ir)            PASS
=========================================  ===================  ===================

Notes of the release run that say what was left out or estimated:

* the SRAM has only a typical view, so paths through it, its power and the
  drop are estimates, with 1.2 mW for each SRAM in the drop;
* the workload's activity comes from a run without cell delays, so glitch
  power is left out;
* equivalence was compared with ``scan_en`` at 0 and without ``scan_out``,
  and 2,567 of 60,672 compare points rest on 20,000 random cycles rather
  than a proof;
* the DRC deck ran on 72 of the die's 360 windows, and 29,296 markers of the
  12 rules that stock blocks also break were not judged;
* ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins, and the SRAMs were taken as their LEF pins;
* one set of RC rules serves the slow and the fast corner.

Release 1.1
-----------

``make signoff`` now rebuilds 1.0 and the ECO of 1.1 and runs the whole
sign-off of both configurations, ``santolina_svr`` and
``santolina_svr-frames``, and then the own checks on both builds.

The first such run, from a clean checkout of commit 8ab66a3 with ``build/``
empty and ``SIGNOFF_ARGS="-j 8 --record"``, gave ``SIGNOFF PASS
santolina_svr`` with every figure equal to 1.0's release run, and then failed
every check of the ECO: ``there is no file build/frames/design.json``. The
target did not build the patched sources and their synthesis, which the
ECO's configuration reads (mended in commit b1f45fe). The checkout lay
outside the project's own folder, so ``lock`` was not applicable there.

In the same checkout, updated to b1f45fe, ``make frames-synth`` and ``signoff
run signoff/santolina_svr_frames.toml -j 8 --record`` gave ``SIGNOFF PASS
santolina_svr-frames: 28 passed; not applicable: lock, antenna, rebuilt,
levels, faults, record`` and wrote the ECO's rows of ``runs/signoff.csv``.
Its figures are those of an earlier whole run of the ECO on the same layout,
which failed only ``record`` for want of those rows.

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS santolina_svr-frames: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release commit of 1.1 is 11703b8, which holds both configurations'
figures. A plain ``make signoff SIGNOFF_ARGS="-j 8"`` of it, from a clean
checkout with ``build/`` empty, took 1 h 33 min (16 GB at most) and printed:

::

    SIGNOFF PASS santolina_svr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS santolina_svr-frames: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed for both. Every own check then passed on both
builds: compare-slack, views and SDC views, floorplan and pin files,
threshold mix, clock gating, equivalence, scan shift and four-state, and for
the ECO also ``frames-counter`` and ``frames-wrap`` (51 s). The selftest caught
17 of 17 cases.

=================================  ======================  ======================
Own check                          1.0                     1.1
=================================  ======================  ======================
compare-slack, setup               2.2 ps apart, at most   2.2 ps apart, at most
                                   6.4 ps at the 100       6.5 ps
                                   worst
compare-slack, hold                0.6 ps apart, at most   0.9 ps apart, at most
                                   1.6 ps                  9.2 ps
clock gating                       10,623 of 19,818        10,639 of 19,850
SLVT share                         20.7%                   20.7%
equivalence (own check)            92 s                    104 s
scan chains, clk flops             1,315 to 1,316          1,317 to 1,318
=================================  ======================  ======================

Release 1.2
-----------

Release 1.2 was signed off in two whole runs on the 1.2 layout build (``make
gds views`` on the flow inputs of 33df56e). The first, without ``--record``,
passed every check but ``record``, whose figures were still those of 1.0
(``excepted_endpoints`` 780 against 712). The second, ``signoff run
signoff/santolina_svr.toml -j 8 --record``, took 47 minutes beside other
runs and wrote ``runs/signoff.csv``:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  placement    4 of 4 items passed, 150 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  grid         7 of 7 items passed, 463 s
    PASS  macros       7 of 7 items passed, 542 s
    PASS  crossings    5 of 5 items passed, 603 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  electrical   13 of 13 items passed, 1168 s
    PASS  parasitics   3 of 3 items passed, 1171 s
    PASS  corners      11 of 11 items passed, 1180 s
    PASS  slack        36 of 36 items passed, 1180 s
    PASS  power        4 of 4 items passed, 1449 s
    PASS  routing      6 of 6 items passed, 2033 s
    PASS  rtl          7 of 7 items passed, 2234 s
    PASS  gatesim      24 of 24 items passed, 2235 s
    PASS  ir           2 of 2 items passed, 2484 s
    PASS  drc          3 of 3 items passed, 2650 s
    PASS  mutants      2 of 2 items passed, 2740 s
    PASS  exceptions   3 of 3 items passed, 2799 s
    PASS  constrained  19 of 19 items passed, 2800 s
    PASS  clocks       16 of 16 items passed, 2800 s
    PASS  sdc          21 of 21 items passed, 2800 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS santolina_svr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first release commit, 8698e66, holds these figures. ``make signoff`` of that
commit in a clean clone, with ``build/`` a link to an empty folder, rebuilt
the block from synthesis, gave ``SIGNOFF PASS santolina_svr: 29 passed`` (the
``record`` check among them, 26 of 26 items) and passed every own check
(slack comparison, views against sign-off, floorplan, threshold mix, clock
gating, equivalence, scan shift, four-state reset, spares, the FRAMES tests,
random start and the selftest's 24 cases) in 57 minutes. Its final DEF was
identical by checksum to that of the recorded build
(``041f679aef02248398ae9dd6dd78e3bd``). ``.ci/run`` in a clean clone of the
same commit with an empty HOME passed its 12 steps in 25 minutes 31 seconds.

Read by OpenROAD as the level above (``make check-top-read``, run record *Top
read of the 1.2 views*), the views of 8698e66 failed: the router found no
access point on the abstract's pins. The abstract was written again
(commits 6880749 and f6c3bb5) and the read added to ``make signoff``. Release
1.2 is therefore commit 77f40b9, which holds the same recorded figures and
layout scripts. On signoff 1.6d, ``make signoff`` of 77f40b9 in a clean clone
with ``build/`` empty gave ``SIGNOFF PASS santolina_svr: 29 passed`` (record
26 of 26), the top read passed (393 of 393 nets routed to the abstract, 0
violations, every ``stk_`` and ``fec_`` port constrained at both corners),
and every other own check passed, with the selftest's 28 cases caught, in
46 minutes on a machine shared with another run. Its final DEF was again
``041f679aef02248398ae9dd6dd78e3bd``. A plain ``make signoff`` of 8698e66 on
signoff 1.6d, made the same day, had also passed, 29 checks and its own
checks, in 37 minutes.
