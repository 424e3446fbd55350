# Santolina-SVR

Santolina-SVR recovers polarization and carrier phase for one wavelength of a
self-coherent receiver. Each core cycle it takes six symbols from the
equalizer as 7-bit Stokes vectors, undoes the polarization rotation of the
fiber with a tracked quaternion, removes the residual phase about the carrier
axis with a windowed fourth-power estimator, holds each 256-cycle frame in
SRAM so that quadrant slips can be repaired from the next pilot, and hands a
16-bit soft field and two differentially decoded bits per symbol to the FEC
decoder. It is one flat block on ASAP7 cut to seven metal layers, at 1.45 GHz
and, since release 1.5, at 1.6 GHz.

![routed block, drawn by flow/picture.tcl](doc/layout.png)

Release 1.6 holds the active flag of every window centred before cycle 0
low, as the specification's window rule gives (*Phase estimator*, *Window*),
so that after a core reset the first unwrapping step is that of cycle 0. It is
otherwise the RTL of release 1.5, laid out anew in the same outline with the
same pins, latency and targets, closed at 625 ps and signed off at 625 ps and
at 689.655 ps. Six symbols a cycle give 9.6 GBd at 1.6 GHz. The flow is that
of 1.5 (`doc/speed_plan.rst`, `runs/speed_grade.rst`), with the floorplan's
two stripes beside the tracker split evenly in whole rows, the tracker fence
filled 2 points under the logic fill, and synthesis naming the bits of
unpacked arrays as sign-off's RTL reader does, so that its `rtl` check pairs
every register by name. The whole sign-off runs `signoff run
signoff/santolina_svr_1600.toml --record` and `signoff run
signoff/santolina_svr.toml --record`, one after the other, on the layout
build of the flow inputs of commit 0a9bc8e give `SIGNOFF PASS` with 28 checks
each, and every own check passes on the same build (`runs/release_1_6.rst`).
Its layout, clock tree and 20 worst setup paths at 625 ps are drawn in
`doc/layout.png`, `doc/clock_tree.png` and `doc/worst_paths.png`. The figures
of both grades are recorded in `runs/signoff.csv` by those runs. A plain
`make signoff` in a clean clone of commit 9a7a14b, with `build/` an empty
folder, built a final DEF identical by checksum to that build's, gave
`SIGNOFF PASS` (28 checks) under both configurations, and passed the own
checks that it runs and the 55 failing cases of the selftest, in 146 minutes,
the first 53 of them beside a CI run.

Earlier releases are built from their own commits, each with a plain `make
signoff` in a clean clone with `build/` an empty folder:

* **1.5 is commit b95cfb7**, a 1.6 GHz speed grade of the RTL of 1.4, whose
  plain `make signoff` built a final DEF identical by checksum to that of its
  recorded build and gave `SIGNOFF PASS` under both configurations, in 62
  minutes. Its ECO stage moved the end of chain 6 off a register without
  reset on the routed database; on 1.6 the same stage found no such chain end.
* **1.4 is commit ce22105**, which gave `SIGNOFF PASS` (28 checks) at
  1.45 GHz and a final DEF identical by checksum to that of its release build,
  in 33 minutes. It cannot run at 1.6 GHz: its layout misses 625 ps by 39.9 ps.
* **1.3 is commit 75918d2**. Its `make signoff` rebuilds the 1.2 base, makes
  the metal-only ECO of 1.3 on it and signs off both (86 minutes, final DEFs
  identical by checksum to those of the release builds). 1.3 is the silicon of
  1.2 with eight new masks (V1 to M5) from 38 spare cells.
* **1.2 is commit 77f40b9**, a base with 112 spare groups, whose `make signoff`
  gave `SIGNOFF PASS` in 46 minutes (`runs/signoff_release.rst`).
* **1.1 is commit 11703b8**, an all-layer ECO on the routed database of 1.0;
  its `make signoff` rebuilds 1.0 and the ECO and signs off both.
* **1.0 is reproduced at commit b9e5312**, which holds the recorded figures of
  its release run, made on commit 520bac2.

## Targets and results

Each column names its run, unless a row names another: 1.0 is the release
run of commit 520bac2, 1.1 the plain `make signoff` of commit 11703b8
(`runs/signoff_release.rst`), and 1.2 the whole sign-off run with
`--record` of the 1.2 layout build, made from the flow inputs of commit
33df56e, with the own checks on the same build (`runs/release_1_2.rst`). The
plain `make signoff` of release commit 77f40b9 gave the same figures. 1.3 is the whole sign-off run with `--record` of
the ECO build on the 1.2 release build of 77f40b9, with the own checks on the
same build (`runs/eco_status.rst`). 1.4 is the whole sign-off run with
`--record` of the layout build made from the flow inputs of commit a8a56a4,
with the own checks on the same build (`runs/power_recovery.rst`). The two 1.5
columns are the whole sign-off runs with `--record` of one layout build, made
from the flow inputs of commit e85bac9, under `signoff/santolina_svr_1600.toml`
and `signoff/santolina_svr.toml`, with the own checks on the same build
(`runs/speed_grade.rst`). The two 1.6 columns are the whole sign-off runs with
`--record` of one layout build, made from the flow inputs of commit 0a9bc8e,
one after the other, with the own checks on the same build
(`runs/release_1_6.rst`).

| Target | Limit | 1.0 (520bac2) | 1.1 (11703b8) | 1.2 | 1.3 | 1.4 | 1.5 at 1.6 GHz | 1.5 at 1.45 GHz | 1.6 at 1.6 GHz | 1.6 at 1.45 GHz | Run |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.655 ps); 1.6 GHz (625 ps) for the 1.6 GHz grade | setup +14.6 ps (`func`), +229.5 ps (`shift`); hold +9.4 ps at FF | setup +14.6 ps (`func`), +106.5 ps (`shift`); hold +9.1 ps at FF | setup +16.4 ps (`func`), +308.3 ps (`shift`); hold +5.8 ps at FF | setup +16.3 ps (`func`), +285.7 ps (`shift`); hold +6.8 ps at FF | setup +24.8 ps (`func`), +268.1 ps (`shift`); hold +9.7 ps at FF | setup +12.6 ps (`func`), +169.2 ps (`shift`); hold +9.2 ps at FF | setup +77.3 ps (`func`), +233.2 ps (`shift`); hold +9.2 ps at FF | setup +15.9 ps (`func`), +271.2 ps (`shift`); hold +9.6 ps at FF | setup +77.8 ps (`func`), +335.2 ps (`shift`); hold +9.6 ps at FF | sign-off |
| Register-port clock | 100 MHz, asynchronous | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | sign-off |
| Uncertainty, port budgets | 21 / 8 ps, 310 ps in, 275 ps out, half the register-port period | port registers within 17.0 ps of the mean arrival (limit 34.5) | within 16.9 ps | within 14.6 ps | within 14.5 ps | within 10.8 ps | within 15.6 ps (limit 31.3) | within 15.6 ps | within 12.4 ps (limit 31.3) | within 12.4 ps | sign-off |
| Clock tree |  | skew 36.7 ps, insertion 280 ps at SS, slew 36 ps | skew 36.9 ps, insertion 280 ps, slew 37 ps | skew 35.8 ps, insertion 263 ps, slew 41 ps | skew 35.8 ps, insertion 263 ps, slew 41 ps | skew 34.0 ps, insertion 273 ps, slew 32 ps | skew 38.8 ps, insertion 253 ps at SS, slew 31 ps | the same | skew 38.4 ps, insertion 280 ps at SS, slew 32 ps | the same | sign-off |
| Flow against sign-off | within 10 ps | WNS 2.2 ps apart; 100 worst endpoints at most 6.4 ps apart | WNS 2.2 ps apart; at most 6.5 ps (setup), 9.2 ps (hold) | WNS 0.2 ps apart (setup), 1.1 ps (hold); at most 4.9 ps (setup), 1.1 ps (hold) | WNS 0.3 ps apart (setup), 0.2 ps (hold); at most 4.9 ps (setup), 0.2 ps (hold) | WNS 0.2 ps apart (setup), 0.0 ps (hold); at most 4.7 ps (setup), 0.0 ps (hold) | WNS 0.6 ps apart (setup), 0.0 ps (hold); at most 4.2 ps (setup), 0.1 ps (hold) | not compared: the flow times the 1.6 GHz grade | WNS 0.1 ps apart (setup), 0.0 ps (hold); at most 0.6 ps (setup), 0.1 ps (hold) | not compared: the flow times the 1.6 GHz grade | `make compare-slack` |
| Read at the level above | every pin reached and routed to, every `stk_` and `fec_` port constrained | not read | not read | 393 of 393 nets routed, 0 violations; ports constrained at SS and FF | 393 of 393 nets routed, 0 violations; same pins as 1.2 | 393 of 393 nets routed, 0 violations; same pins as 1.2 | 393 of 393 nets routed, 0 violations; ports constrained at SS and FF with the 625 ps views | the same with the 689.655 ps views | 393 of 393 nets routed, 0 violations; ports constrained at SS and FF with the 625 ps views | the same with the 689.655 ps views | `make check-top-read` |
| Hand-off parasitics | SPEF within 3% of sign-off's; view session's worst `clk` setup at SS within 5 ps |  | +17.6%; -2.7 ps against +14.6 ps | +0.0%; +16.1 ps against +16.4 ps | +0.0%; +16.0 ps against +16.3 ps | +0.0%; +24.6 ps against +24.8 ps | +0.0%; +12.5 ps against +12.6 ps | +0.0%; +77.1 ps against +77.3 ps | +0.0%; +15.9 ps against +15.9 ps | +0.0%; +80.5 ps against +77.8 ps | `make check-views` |
| SLVT share | at most 28% of instances | 20.7% | 20.7% | 19.2% | 19.2% | 20.0% | 27.5% | 27.5% | 27.5% | 27.5% | `make vt-mix` on `final.v` |
| Outline | 33,760 to 33,761 um2, frozen at RTL freeze | 232.416 x 145.260 um, 60.8% utilization | the same, 60.9% | the same, 61.4% with the spares | the same, 61.4% | the same, 62.0% | the same, 62.9% | the same, 62.9% | the same, 63.5% | the same, 63.5% | sign-off |
| Latency | constant, at most 300 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | bench |
| Rotation loop | at most 24 cycles | 20 cycles, by assertion | 20 cycles | 20 cycles | 20 cycles | 20 cycles | 20 cycles | 20 cycles | 20 cycles | 20 cycles | bench |
| Throughput | at least 6 symbols per cycle | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (9.6 GBd) | 6 (8.7 GBd) | 6 (9.6 GBd) | 6 (8.7 GBd) | bench |
| Static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.31% VDD, 1.92% VSS | 2.31% VDD, 1.92% VSS | 2.06% VDD, 1.97% VSS | 2.06% VDD, 1.97% VSS | 1.64% VDD, 1.55% VSS | 1.73% VDD, 1.68% VSS | 1.63% VDD, 1.53% VSS | 1.81% VDD, 1.67% VSS | 1.65% VDD, 1.53% VSS | sign-off |
| Power on the workload |  | 114.3 mW, of which 16.4 mW clock tree, 24.2 mW SRAMs | 114.4 mW, 16.5 mW clock tree | 114.4 mW, 16.6 mW clock tree; a timed run adds 8.8 mW of glitches (`runs/power_glitch.rst`) | 114.4 mW, 16.6 mW clock tree | 90.9 mW (goal at most 103.0 mW), 15.4 mW clock tree; a timed run adds 7.9 mW of glitches | 97.5 mW (goal at most 110.0 mW), 15.1 mW clock tree; a timed run adds 8.6 mW of glitches | 91.0 mW (goal at most 103.0 mW), 13.9 mW clock tree | 98.9 mW (goal at most 110.0 mW), 15.4 mW clock tree; `make power-glitch` fails on this build (its timed run reads `fec_valid` x at output cycle 4) | 92.3 mW (goal at most 103.0 mW), 14.1 mW clock tree; `make power-glitch` fails as at 1.6 GHz | sign-off, `runs/power.rst`, `runs/power_recovery.rst` |
| Clock gating | throughout | 10,623 of 19,818 registers (53.6%), 312 gates | 10,639 of 19,850 (53.6%), 312 gates | 10,774 of 19,850 (54.3%), 313 gates; the 224 spare flops ungated | 10,778 of 19,854 (54.3%); the 220 unused spare flops ungated | 14,060 of 20,022 (70.2%), 369 gates; the 224 spare flops ungated | 14,060 of 20,022 (70.2%), 369 gates; the 224 spare flops ungated | the same | 14,060 of 20,022 (70.2%), 369 gates; the 230 spare flops ungated | the same | `make clock-gating` |
| GDS layers | nothing on M8, M9 or their vias | none | none | none | none | none | none | none | none | none | `make gds` |
| DRC, LVS | clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 97.9%, 96.7%; 29 of 30, 19 of 20 | 98.0%, 96.8%; 29 of 30, 19 of 20 | 98.0%, 96.8%; 29 of 30, 19 of 20 | 98.0%, 96.9%; 29 of 30, 19 of 20; 18 of 18 status mutants | 98.0%, 96.9%; 27 of 30, 19 of 20; 37 of 37 ring, buffer and lane mutants | 98.0%, 96.9%; 27 of 30, 19 of 20; 4 of 4 frame buffer mutants | the same | 98.0%, 96.9%; 27 of 30, 19 of 20; 39 of 39 ring and lane mutants, 5 of 5 frame buffer mutants | the same | sign-off |
| Size | at most 164,000 cells; about 82,000 and 12 SRAMs planned | 97,501 synthesized, 109,396 routed, 6 SRAMs | 98,198 synthesized (patched RTL), 109,575 routed | 98,251 synthesized, 112,380 routed, of which 2,016 spare | 98,267 synthesized (1.3 RTL), 112,380 routed, 38 spares used | 100,024 synthesized, 112,895 routed, of which 2,016 spare | 100,024 synthesized (the netlist of 1.4), 117,160 routed, of which 2,016 spare | the same | 99,804 synthesized, 117,663 routed, of which 2,070 spare | the same | sign-off |
| ECO | no 1.0 cell moved; cells added and removed within the change's bounds |  | 179 added (176 to 208), 0 removed, 0 moved, 0 resized, 333 nets routed again | a new base, no ECO | 0 added, 0 removed, 0 moved, 0 resized, 80 nets routed again (bounds 76 to 80) | a new base, no ECO | a new base; chain 6's end moved by the ECO stage | a new base | a new base; the ECO stage moved no chain end | a new base | sign-off, `frozen` and `goals` |
| Spare cells | a group of each type within the radius of every row position, groups in every region, fixed before placement | none | none | 112 groups of 18 cells, every row position within 15 um (worst 14.66 um), 8 to 16 groups a region | 38 used in 8 groups; every row position within twice the radius of an unused cell of each used type | 112 groups of 18 cells, every row position within 15 um (worst 14.66 um) | 112 groups of 18 cells, every row position within 15 um (worst 14.66 um); the radius is 13.6 um at 625 ps | the same | 115 groups of 18 cells, every row position within 15 um (worst 14.66 um) | the same | `make check-spares` |
| FRAMES | 32 bits, stops at 0xFFFFFFFF, read whole | 16 bits | past 0xFFFF in 16.8 million cycles; stop at the top, clear and a carry in the snapshot cycle | the same, in the RTL | the same | the same | the same | the same | the same | the same | `make frames-wrap`, `make frames-counter` |
| Random start | the RTL runs from random flop values |  | stops at time 0 on a tracker assertion | 8 of 8 seeds pass | 8 of 8 seeds pass on the 1.3 RTL | 8 of 8 seeds pass | 8 of 8 seeds pass | 8 of 8 seeds pass | 8 of 8 seeds pass | 8 of 8 seeds pass | `make random-start` |
| Slips at the threshold SNR (16.0 dB) | at most 1 frame in 100 | 0.07 (nominal), 0.15 (fast phase) | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | `runs/model_runs.rst` |
| Scan | 16 chains, 100 MHz shift | 1,315 to 1,316 flops and 91 in chain 15 | 1,317 to 1,318 and 91 | 1,317 to 1,318 and 91; spare flops on no chain | 1,317 to 1,322 and 91; the four used spare flops in chain 2 | 1,328 to 1,329 and 91 | 1,328 to 1,329 and 91, in another order than 1.4 | the same | 1,328 to 1,329 and 91, in another order than 1.5 | the same | `make scan-shift` |

## Status

Closed in 1.6:

* the window's rule for windows centred before cycle 0, in both tops that
  use the window, with the bench's core reset run ending on three core
  resets followed by symbols at the unwrapping's branch cut from cycle 1 on,
  every output compared with the model, at six and twelve lanes (each of the
  three fails on the RTL of 1.5);
* the unit tests and proofs against earlier releases take their window with
  the same rule (`scripts/mend_window.py`): `make lane-counts`, `make
  ring-mutants` (39 of 39) and `make equiv-release` (all 20 units proved
  equal to release 1.4's, the window only with the rule given to 1.4's);
* the layout of 1.6 signed off at both grades (`SIGNOFF PASS`, 28 checks
  each), with every own check on the same build but `make power-glitch`
  (open, below), both grades' views, and `make check-views` and `make
  check-top-read` on each;
* sign-off's `rtl` check on 1.6: synthesis names the bits of unpacked arrays
  as the check's RTL reader does, so that it pairs every register by name
  (3,602 registers were unpaired under element names), and the pending list
  has no `rtl` row;
* the floorplan's regions under 60% after global placement again (worst
  59.6%), with the two stripes beside the tracker split evenly in whole rows;
* interface, specification and constraints stating what the RTL does at the
  register port's answer edge, PORT_STATUS and CORE_READY, SLIPS, requests
  that meet resets, counter event delays, the ring rules' order, the
  false-lock counter and the SDCs' core period, and integration notes for
  1.6 with its own build's clock, window, power and drop figures.

Closed in 1.5: the 1.6 GHz grade with its locked limits and sign-off
configuration, the speed plan and its review (SG1 to SG14), SLVT held under
28% by a timed recovery after routing, the view session's timing without the
layout tool's term for inputs that switch together, chain ends moved off
registers without reset by the ECO stage, the frame buffer mutants, `make
release-table`, `make power-glitch` at either grade's period, the spare
radius derived at 625 ps and the picture of the worst setup paths.

Open:

* sign-off's `rtl` check proves 17,511 of the 20,048 registers' next states
  on 1.6; 2,537 of its 60,534 compare points (the lane fronts' and the
  tracker's products among them) rest on its 64 random runs of 20,000 cycles.
  `make equiv` proves the whole final netlist equal to the RTL (scan_en at 0);
* the layout tool's term for inputs that switch together reads one vectoring
  CORDIC path at -7.0 ps at 625 ps with `scan_en` held at 0 (review SG3).
  Sign-off's timer has no such term and the kit's tables are characterized one
  input at a time; a SPICE run of the full adder's carry arcs would settle it,
  but the kit on this machine has no transistor models;
* the margin at 625 ps is 15.9 ps on sign-off's timer. The layout's slack
  moves by about 10 ps with small changes ahead of routing (+11.6, +5.8 and
  +15.9 ps on the three layouts of the 1.6 RTL, `runs/release_1_6.rst`), and
  the reserve items of the speed plan were not taken;
* the probe of `runs/release_1_6.rst` (random traffic from cycle 1 through
  130 core resets) found no other unit that processes cycles before cycle 0;
  it is a simulation, not a proof;
* 15 um of spare radius no longer holds at 625 ps; releases 1.5 and 1.6 keep
  the spare plan of 15 um (112 groups on 1.5, 115 on 1.6) and count a fix's
  legs at 5.5% of the period (specification, *Radius*);
* the SRAM has only a typical timing view, so every figure that rests on it
  (paths through it, its power and its share of the drop) is an estimate;
* sign-off's power leaves out glitches, because the workload's activity comes
  from a run without cell delays; `make power-glitch` gives the timed figure,
  which rests on inertial delays and full-swing pricing, and its bench clock at
  1.6 GHz is 626 ps at the bench's 1 ps precision;
* of the sign-off mutants, 3 of 30 and 1 of 20 survive on 1.6, the same as on
  1.4 and 1.5 (`runs/mutants.rst`), and the SRAM gate's test enable is killed
  by `make frame-buffer-mutants` outside sign-off;
* the layout tool's delay calculation differs from OpenSTA's on some cells;
  the hand-off models stay with the layout tool;
* repair on extracted wires still uses the layout tool's extractor;
* the level above's read of the views routes to the block's pins against the
  abstract only, and the register port, scan pins and resets get no budgets
  there (`runs/top_read.rst`);
* the rule for a spare flop in the `reg_clk` domain is untried; the antennas
  of an ECO's wires are not checked, because the kit has no antenna rules;
* mutants that show only once FRAMES passes 0xFFFF cannot be caught by the
  twelve sign-off runs; such logic is covered by `make frames-wrap` and `make
  frames-counter`, and the stop at 0xFFFFFFFF rests on the unit testbench, not
  on a proof;
* `make lane-front`, `make lane-counts`, `make ring-mutants`, `make
  equiv-release` and `make equiv-x12` take units of releases 1.3 and 1.4 and
  the main line's RTL from commits 1865eef, ce22105 and 257f1c9, so they need
  a clone with that history;
* `make power-glitch` fails on the 1.6 build at both grades: its timed run
  (cell delays from the final SPEF at TT) reads `fec_valid` as x at output
  cycle 4, where the model gives 0, and every later output matches; the
  zero-delay run passes. A 6 ns probe of the timed run shows the output
  register taking an x at the DUT's clock edge of 2.24 ns, before the core's
  two-flop reset synchronizer has reset it, and 0 from the next edge (2.87 ns)
  on; the bench compares from its cycle 4 while the DUT's clock runs 0.38 ns
  behind the bench's in that run. Its figures, written by the
  same failing runs, add 8.58 mW (9.3%) at 625 ps and 7.95 mW (9.4%) at
  689.655 ps over the zero-delay totals on the whole workload.

Checks that this repository writes itself are seen to fail on their cases in
`tests/cases/` (`make selftest`). Flat timing across a hierarchy does not
apply, because the block is one level.

## Twelve-lane derivative

`santolina_svr_x12` is the design at twelve lanes, 12 symbols a cycle at
689.655 ps (17.4 GBd), built in two levels: the hardened lane `svr_lane_x12`,
placed twelve times in two columns around the spine, and the top with the
tracker, window, frame buffer and its twelve SRAMs. It carries the window of
release 1.6. `make signoff-x12` rebuilds both levels, signs off the lane and
then the top (the top's run reads the lane's report, so the two never run
side by side), and runs the derivative's own checks; `make signoff` stays the
six-lane release's. The figures below are from the builds of commit 47f4795
on this machine, whose lane and top `final.def` are the same by checksum as
those of commit 6b592c6 on which the whole sign-off runs with `--record` ran
(`runs/signoff.csv`, `runs/release_1_6.rst`). Synthesis at commit 0a9bc8e
gives the same lane and top netlists by checksum; the derivative keeps the
element names of array bits, under which its `rtl` checks pass.

| Figure | Lane `svr_lane_x12` | Top `santolina_svr_x12` |
|---|---|---|
| Sign-off | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 29 checks (its DRC ran on 118 of the die's 589 windows, as sign-off draws them) |
| Cells (synthesis) | 10,194 | 44,586 |
| Cells after routing | 12,098 | 84,828 (1,710 spares), fill and taps aside |
| Outline | 84.672 x 30.780 um | die 302.400 x 189.000 um (57,153.6 um2), core 298.080 x 184.680 um |
| Setup at SS, hold at FF (sign-off) | +23.0 ps, +10.4 ps | +19.3 ps, +9.0 ps |
| Global-route overflow, router markers | 0, 0 | 0, 0 |
| Power on the workload | 7.64 mW a lane | 181.22 mW with each lane copy at its run's 7.637 mW: 10.41 pJ a symbol at 17.4 GBd |
| SLVT | 21.2% | 27.5% (limit 28%) |
| Bumps | fed by the top's M6 straps | 8 by 5 sites 37.8 um apart, 20 a rail against the plan's 22 |

The top's repairs price 1% of the period at 10% of cell area
(`repair_area_price` in `flow/x12/settings.tcl`), since the specification
fixes its outline with the cells at 56% of the core; at the layout tool's
default price the same netlist ended at -13.9 ps.

Checks across both levels on the same build (every one with a bar passes):

* the placed top against its floorplan (`make check-floorplan-x12`): the
  specification's outline, the twelve lanes in their bands and columns with
  their pins towards the spine and under hard blockages, the twelve SRAMs,
  region densities (worst 58.9%, limit 60%), pin sides, lane order, layers,
  and the bump map against the plan's grid (20 bumps a rail against 22, a
  rail's nearest 53.5 um against 50, the other rail's 37.8 um against 35.4),
  with sign-off's feed points equal to the build's;
* flat timing of both final netlists and parasitics (`make flat-timing-x12`):
  setup +19.2 ps at SS and hold +9.1 ps at FF in the functional mode, +221.1 ps
  and +9.1 ps in shift, no failing endpoint;
* the clock over both levels (`make flat-clock-x12`): the lanes' registers
  10.2 ps later on average than the top's at SS and 7.2 ps at FF, every port
  register within 23.3 ps of its clock's mean against 34.5;
* SLVT, clock gating (70.5% of 34,293 registers), scan shift through all 16
  chains of the flat netlist (33,719 flops) and four-state reset of the RTL
  and the netlist (`make vt-mix-x12 clock-gating-x12 scan-shift-x12
  four-state-x12`);
* the static drop of each lane copy, the top's drop at the copy's supply pins
  plus the lane's own worst (`make ir-sum-x12`): at most 8.89 mV (1.27%), VSS
  of copy 7, against 3% in all (2.4% for the top, 0.6% for the lane); the
  top's sign-off reads 2.34% on VDD and 1.95% on VSS over its own die;
* power by level (`make power-x12`): 89.6 mW of the top's own and 91.6 mW for
  the twelve lane copies, 10.41 pJ a symbol against the plan's 10.4 (+0.1%);
* the derivative's RTL proved equal to the main line's at twelve lanes, and
  each level's final netlist to its RTL (`make equiv-x12 equiv-lane-x12
  equiv-top-x12`).

Sign-off's mutants caught 27 of 30 at the top (2 more proved equivalent) and
met the lane's bars. Of the five survivors of both levels, four have
hand-made mutants of the same change that the unit tests kill (`make
frame-buffer-mutants-x12`, 5 of 5, and `make ring-mutants`, 39 of 39); the
fifth, bit 0 of a sum in the last CORDIC rotation step, cannot change any
output by the reasoning in `runs/x12_first_pass.rst`, which no tool has
proved. The sign-off runs still count all five survivors.

`runs/x12_first_pass.rst` records the first pass and `runs/release_1_6.rst`
this one. The pictures are `doc/x12_layout.png` (the routed top),
`doc/x12_worst_paths.png` (its 20 worst setup paths at SS) and
`doc/lane_x12_layout.png` (the routed lane), from `make doc-pictures-x12`.

Open for the derivative:

* the top's chains are not restitched along its clock tree, whose stitch
  traces a chain from its port and cannot pass through a lane;
* the abstract leaves out 18 of the lane's own cuts that cross a pin window's
  edge; the top's router could drop a cut closer than 0.033 um to one, and only
  the deck would see it;
* the top's netlist proof found no answer in 900 s for a swapped gate of the
  register port, which fails the check but names no difference (the x12
  selftest now swaps a gate of the output stage);
* the outline joins the locked limits at the derivative's release, with the
  closure and hand-off views of the next step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and the channel generator |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC of the `func` and `shift` modes, whose core period `CORE_PERIOD_PS` gives (625 or 689.655 ps), and the west and east pin orders |
| `flow/` | seven-layer platform, floorplan, grid and bumps, spare groups (`flow/spares.txt` is the plan), placement, scan, clock tree, routing, ECO stage, extraction, GDS and views scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | the sign-off configurations of both grades (`santolina_svr_1600`, `santolina_svr`), their shared part, the locked limits and the pending list |
| `doc/` | specification, interface, constraints, design review, power plan, speed plan, integration notes, pictures |
| `runs/` | run table and run records |
| `tests/` | testbenches of the own checks and their failing cases |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for
pictures and the GDS merge, and the machine's `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make place` | synthesis, floorplan, grid, scan and placement at full size |
| `make cts route eco gds views` | clock trees, routing, the ECO stage, the merged GDS and the hand-off views of both grades (`views/` at 625 ps, `views_1450/` at 689.655 ps) |
| `make bench`, `make mutants` | the testbench, and its mutants, on the RTL through `signoff` |
| `make early` | `signoff --early` on the placed design |
| `make check-floorplan`, `make check-spares`, `make vt-mix`, `make clock-gating`, `make equiv`, `make scan-shift`, `make four-state`, `make check-views`, `make check-top-read`, `make compare-slack` | the project's own checks; `SPARES_USED=FILE` gives the spare check an ECO's list of used spares, and `CHECK_VIEWS_ARGS=--without-signoff` leaves out the comparison with sign-off where none has run |
| `make mask-list MASK_ECO=FILE` | the GDS of a metal-only ECO against that of its base (`MASK_BASE`), layer by layer: the masks to order, and a failure where a base layer, a held layer (`MASK_HELD`) or a layer outside the kit's table differs |
| `make frames-counter`, `make frames-wrap`, `make random-start`, `make status-mutants` | the RTL tests outside sign-off: the FRAMES counter's unit test, the FRAMES wrap run, the testbench from random flop values, and hand-made mutants of the status fields |
| `make delay-ring`, `make frame-buffer-unit`, `make frame-buffer-mutants`, `make lane-front`, `make lane-counts`, `make ring-mutants` | unit tests of the delay ring, the frame buffer's SRAM gates, the lane front against 1.3's, the phase lane and window against 1.3's at 6 to 14 lanes, and hand-made mutants against them |
| `make equiv-release` | the units of release 1.4 that keep their registers (all 20), proved equal to the tree's RTL, 1.4's window first given the rule for windows centred before cycle 0 (`scripts/mend_window.py`) |
| `make signoff` | the flow to GDS and views, the whole sign-off runs of both grades one after the other, and every own check |
| `make power-glitch` | the workload on `final.v` without and with the cell delays of the power corner, and the power of each run, at the layout's period (`CORE_PERIOD_PS=689.655` for 1.45 GHz; `FLOW_BUILD=` a finished build) |
| `make release-table` | the table of two releases side by side from their builds, sign-off runs and glitch runs (`RELEASE_BEFORE_*`, `RELEASE_AFTER_*`) |
| `make doc-pictures` | `doc/layout.png`, `doc/spares.png`, `doc/clock_tree.png` and `doc/worst_paths.png` from the flow's pictures of the routed block |
| `make lane-gds lane-views x12-gds x12-views` | the twelve-lane derivative: the hardened lane to GDS and its views, then the top with twelve copies to GDS and its views |
| `make signoff-x12` | both levels of the derivative rebuilt, the lane's whole sign-off and then the top's, and the checks across both levels |
| `make check-floorplan-x12`, `make flat-timing-x12`, `make flat-clock-x12`, `make ir-sum-x12`, `make vt-mix-x12`, `make clock-gating-x12`, `make scan-shift-x12`, `make four-state-x12`, `make power-x12` | the derivative's checks across both levels, on the finished builds and sign-off folders |
| `make frame-buffer-mutants-x12` | the frame buffer mutants against its unit test at twelve lanes (`FRAME_BUFFER_LANES=12`) |
| `make doc-pictures-x12` | `doc/x12_layout.png`, `doc/x12_worst_paths.png` and `doc/lane_x12_layout.png` |
| `make model-runs` | the reference-model runs of `runs/model_runs.rst` |

`build/` is a link to a folder under `/var/cache` made by hand; without it,
make creates a plain folder.

`.ci/run` in a clean clone of commit 9a7a14b with an empty HOME built the
six-lane block to GDS and the views of both grades, and both levels of the
twelve-lane derivative through detailed routing with their flow results,
netlist proofs, floorplan check and checks across the levels, and passed its
17 steps (the unit tests, the frame buffer mutants at 6 and 12 lanes, the
release equivalence and both selftests' failing cases among them) in 52 min
41 s, beside a plain `make signoff` of the same commit in another clone; on
commit c3c49cb, with nothing else running, the same steps took 18 min 11 s.
