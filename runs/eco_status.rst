ECO of release 1.3: status fields from spare cells
==================================================

Release 1.3 adds ID[15:8] REVISION, FRAME_STATUS[2] STOPPED and FRAME_STATUS[3]
PILOT_LOST to the silicon of release 1.2 (specification, *Changes in release
1.3*). It is made from 38 spare cells of 1.2 and new metal alone: no cell is
added, removed, moved or resized, and the base layers, V5, M6, V6 and M7 are
as 1.2 drew them. The figures below come from the ECO build made by ``make
eco-status status-gds status-views`` on the 1.2 layout build of release commit
77f40b9 (final DEF 041f679a), with the committed plan ``eco/status_plan.txt``,
and from ``signoff run signoff/santolina_svr-status.toml --record`` on it.

Plan
----

The four new registers and their gates sit where the logic they join already
is: the record of the last slot and PILOT_LOST beside the frame tracker's
counters (``spare_g065``), the two snapshot bits beside the status snapshot
(``spare_g066``), and the read path beside the read-data registers and the
address decode (``spare_g073``, ``spare_g081``). The counters' own clear net
and the pilot net run on M6 and M7, so the clear is formed again from the core
reset and the terms of ``clear_counts`` beside the status handshake
(``spare_g072``), and the pilot is taken from its driver in ``spare_g067``.

======  ================================================  =====
Group   Cells used                                        Count
======  ================================================  =====
g059    2 NOR2, 1 INV                                     3
g065    2 flops, 2 NAND2, 2 NOR2, 1 AOI22, 2 INV          9
g066    2 flops, 2 NAND2, 1 NOR2, 1 AOI22, 4 INV, 1 BUF   11
g067    2 INV                                             2
g072    2 NOR2, 1 AOI22, 1 INV                            4
g073    2 NAND2, 2 NOR2, 1 AOI22, 1 INV                   6
g081    1 NAND2, 1 NOR2                                   2
g082    1 NOR2                                            1
total   4 flops, 7 NAND2, 11 NOR2, 4 AOI22, 11 INV, 1 BUF 38
======  ================================================  =====

Distances are Manhattan, from the spare's pin to the nearest other pin of the
net it joins (``plan_distances.txt`` of the edit stage). The longest leg
between two spares is 29.7 um (``counts_clear`` from g072 to g065), within the
plan's twice the radius. Four joins of existing nets lie beyond the radius of
15 um, all on the ``reg_clk`` read path: ``u_regs._0275_`` 18.1 um,
``u_regs._0296_`` 16.7 um and ``u_regs._0344_`` 15.2 um (twice). The read
path has 10 ns.

The plan declares 38 new nets. 40 existing nets are routed again whole: the
tie nets of the eight groups (10 nets, 76 spare pins cut from them, two of
which keep only their tie cell), the counter gate's leaf 0 and the snapshot
gate's leaf 0, which the four flops join, and 28 logic and scan nets that gain
a pin. Two ``clk`` leaves lose the CLK pins of the four flops and keep the
rest of their wiring: each is cut at the pin by its via and the dead end behind
it. Every net routed again has its 1.2 wiring on M1 to M5, which the edit stage
checks. ``nets_rerouted`` was bounded before the run at 76 to 80 (78 routed and
2 cut, less the two tie nets that lose all wiring); sign-off counts 80.

The plan was read by one reviewer before the release ECO was routed. Its nine
findings, their failing cases and fixes are in the design review, section
*Spare plan of release 1.3* (E1 to E9). The first plan decoded ID bit 8 from
two address bits only, which the equivalence run and the review both found.

Clocks and scan
---------------

The record of the last slot and PILOT_LOST take the counter gate's leaf 0,
whose enable (core reset, CLEAR_COUNTS and every slot) covers every cycle in
which they change. The two snapshot bits take the snapshot gate's leaf 0,
whose enable is the snapshot take itself. Clock arrivals from
``eco_paths_slow.txt`` and ``eco_paths_fast.txt``:

=================================  ==========  ==========
Flop                               SS (ps)     FF (ps)
=================================  ==========  ==========
last_slot_missing, pilot_lost      269.7       158.4
stopped and pilot-lost snapshots   274.0       163.8
launch into them, worst setup      257.4       \-
(``u_frame.aligned``)
launch into the snapshot bits,     263.1       154.2
stop flags
=================================  ==========  ==========

The skew between the two new pairs is 4.2 ps at SS and 5.4 ps at FF, and
12.3 ps from the frame tracker's flops that launch into the record.

Every flop on the two leaves lies on chain 2, so the four flops join chain 2
next to a flop of their own leaf, on its scan enable, and the chain grows from
1,318 to 1,322 flops. The other chains are unchanged. ``make scan-shift`` on
the 1.3 netlist shifts through all 16 chains and then runs with the 1.3 RTL
(``+revision=1``).

Masks and routing
-----------------

The ECO may change V1 to M5. The snapshot gate's only leaf that the spare
flops can reach without touching M6 has wiring on M5, and rerouting it whole
changes M5 and V4, so M5 is the top of the set. Every other layer is held:
``[frozen] layers`` holds V5, M6, V6 and M7 in sign-off, and ``make mask-list``
holds those and the base layers, M1 and V0 among them.

The nets of the change are routed in a scratch session that reads the
stripped DEF, turns every other wired net into a special net with its shapes
as special wires, and routes the 78 nets on M2 to M5. Their wiring is then put
back into the stripped DEF. Global routing left 2 tracks of overflow on 2 gcell
edges, and the detailed router finished with 0 violations.

=========  ===============
Layer      New wire (um)
=========  ===============
M2         158
M3         220
M4         540
M5         210
total      1,130
=========  ===============

The router's run was 7.0 s of detailed and 0.4 s of global routing (wall,
8 threads), about 3 minutes for the whole ECO stage with extraction and
timing.

``make mask-list`` on the 1.2 and 1.3 GDS files: ``PASS: 40 layers compared,
masks changed: V1, M2, V2, M3, V3, M4, V4, M5`` (248 s, 2.2 GB). M1 is
unchanged because the pad of each new V1 via lies within the spare's pin.

Timing
------

New paths, setup at SS and hold at FF, worst slack of each (``eco_paths``):

=================================================  ===========  ==========
Path                                               Setup (ps)   Hold (ps)
=================================================  ===========  ==========
into last_slot_missing                             265.1        51.3
out of last_slot_missing                           462.4        28.6
into pilot_lost                                    482.1        44.1
out of pilot_lost                                  450.2        22.8
into the STOPPED snapshot                          341.4        26.4
out of the STOPPED snapshot                        522.7        16.7
into the PILOT_LOST snapshot                       489.1        22.8
out of the PILOT_LOST snapshot                     521.9        25.1
into rdata_register[2], [3], [8]                   399.5        32.3
=================================================  ===========  ==========

The two shortest holds are scan links between the new flops, and the snapshot
of PILOT_LOST takes its D straight from PILOT_LOST across 5.4 ps of skew, with
22.8 ps to spare. No hold or drive fix was needed, and no buffer but the
repeater of ``pilot_n`` was used.

The 100 worst endpoints of sign-off's 1.2 run and of the 1.3 run
(``scripts/compare_endpoints.py``): setup at SS 16.4 ps before and 16.3 ps
after, largest change +0.3 ps over 101 endpoints; hold at FF 5.8 ps before and
6.8 ps after, largest change +1.0 ps at ``g_lane[3].u_lane.u_front.lane_q[1]``
over 109 endpoints. The cause of the hold moves on lane registers, far from
the change, was not traced. The worst ``shift`` setup moved from 308.3 to
285.7 ps: its path runs from ``u_regs.status_clear`` into the counters, and the
ECO loads that flop's output with one more gate input.

Function and sign-off
---------------------

* The project's equivalence run proves the 1.3 final netlist equal to the 1.3
  RTL in 111 s. It takes the names of the registers that the spare flops hold
  (``register_names.txt``), which the layout does not carry. Without them the
  checker gave no answer within 900 s.
* ``signoff run signoff/santolina_svr-status.toml --record`` on the ECO build:
  ``SIGNOFF PASS santolina_svr-status: 29 passed`` in 34 min, with equiv, rtl,
  gatesim (12 runs on the 1.3 synthesis and final netlist), frozen, DRC, LVS
  and the goals among them.
* Own checks on the ECO build: check-views (SPEF +0.0% against sign-off's,
  ``clk`` setup 16.0 ps against 16.3 ps), check-top-read (393 of 393 nets, 0
  violations), floorplan with a chain spread of 5, vt-mix, clock-gating,
  check-spares with the used spares listed, scan-shift, four-state,
  frames-counter, frames-wrap, random-start, the 18 status mutants, and the
  mask list all pass.

Spare check with the used spares (``make check-spares`` with
``SPARES_USED=build/status/edit/spares_used.txt``): every row position lies
within twice the radius of an unused cell of each used type. The worst
distances are 23.1 um for flops and NAND2, 27.0 um for NOR2, 23.1 um for
AOI22, 23.1 um for INV and 14.7 um for BUF; 1,908, 2,571, 3,304, 3,146, 954
and 0 positions lie beyond one radius.

Before and after
----------------

=======================  ================================  ================================
Figure                   1.2                               1.3
=======================  ================================  ================================
func setup at SS         +16.4 ps                          +16.3 ps
shift setup at SS        +308.3 ps                         +285.7 ps
hold at FF               +5.8 ps                           +6.8 ps
power on the workload    114.42 mW                         114.41 mW
IR drop VDD, VSS         2.06%, 1.97%                      2.06%, 1.97%
SLVT share               19.2%                             19.2%
cells                    112,380 placed, 2,016 spare       112,380 placed, 1,978 spare
                                                           unused
clock gating             10,774 of 19,850 (54.3%)          10,778 of 19,854 (54.3%)
wire length              513,640 um                        514,362 um
=======================  ================================  ================================

The 1.2 figures are from the sign-off run of its release build, the 1.3 ones
from the ECO's sign-off run. Clock gating counts registers without the unused
spare flops (``make clock-gating``).

Rebuilding
----------

A second run of the ECO stage into the same folder, after the edit stage's
files had been removed, gave the final DEF and netlist identical by checksum
(DEF c3239c61). A run into an empty folder of another build gave the same DEF
checksum. The GDS files of the two runs differ only in the time stamps of
their records.

A plain ``make signoff`` of release commit 75918d2 in a clean clone, with
``build/`` an empty folder, rebuilt the 1.2 base (final DEF 041f679a, as the
1.2 release build) and the ECO (final DEF c3239c61 and the same netlist as the
recorded build), gave ``SIGNOFF PASS`` for 1.2 (28 checks) and for 1.3 (29
checks, the record among them), and passed every own check of both and the
selftest's 33 failing cases, in 86 minutes. ``lock`` was not applicable
there, since the clone lies outside the project's folder; it passed in the
recorded run. The ECO stage there took 8 s of detailed routing.

Not checked
-----------

* The antenna ratio of the new wires: the kit has no antenna rules, and
  sign-off's antenna check is not applicable.
* The ECO used no flop in the ``reg_clk`` domain, so the rule for a
  ``reg_clk`` spare flop (specification, *Spare cells*) is still untried.
