# Santolina-SVR

Santolina-SVR recovers polarization and carrier phase for one wavelength of a
self-coherent receiver. Each core cycle it takes six symbols from the
equalizer as 7-bit Stokes vectors, undoes the polarization rotation of the
fiber with a tracked quaternion, removes the residual phase about the carrier
axis with a windowed fourth-power estimator, holds each 256-cycle frame in
SRAM so that quadrant slips can be repaired from the next pilot, and hands a
16-bit soft field and two differentially decoded bits per symbol to the FEC
decoder. It is one flat block on ASAP7 cut to seven metal layers, at 1.45 GHz.

![routed block, drawn by flow/picture.tcl](doc/layout.png)

Release 1.3 is a metal-only ECO on the silicon of 1.2. It adds a revision
field to ID (0x53560106) and the STOPPED and PILOT_LOST bits to FRAME_STATUS,
made from 38 spare cells of 1.2 and new wiring on V1 to M5 alone; the base
layers, V5, M6, V6 and M7 stay as 1.2 drew them (`runs/eco_status.rst`,
`runs/eco_status.png`). Its RTL is `rtl/` with `eco/status.patch`, built under
`build/status/src`. Its sign-off, `signoff run
signoff/santolina_svr-status.toml`, gives `SIGNOFF PASS` (29 checks), and
every own check of 1.3 passes, the mask list among them: eight masks change
(V1, M2, V2, M3, V3, M4, V4, M5).

**Release 1.3 is commit 75918d2**, which records these figures in
`runs/signoff.csv`. A plain `make signoff` of 75918d2, from a clean clone with
`build/` an empty folder, rebuilt the 1.2 base with a final DEF identical by
checksum to that of the 1.2 release build, made the 1.3 ECO on it with a final
DEF and netlist identical to those of the recorded ECO build, gave `SIGNOFF
PASS` for both (28 and 29 checks; `lock` is not applicable in a clone that
lies outside the project's folder) and passed every own check of both
releases and the selftest's 33 failing cases, in 86 minutes.

**Release 1.2 is commit 77f40b9**, a new base. Its RTL carries 1.1's FRAMES of 32 bits and
gates the frame tracker's event counters, its layout holds 112 spare-cell
groups for metal-only ECOs (`doc/spares.png`, `runs/spares.rst`), its
hand-off SPEF is extracted as sign-off extracts it, and its abstract has been
read, placed and routed to by OpenROAD as the level above (`runs/top_read.rst`).
Its whole sign-off run gives `SIGNOFF PASS` and every own check passes
(`runs/release_1_2.rst`). A plain `make signoff` of 77f40b9, from a clean
clone with `build/` an empty folder, gave `SIGNOFF PASS` (29 checks, the
record among them) and passed every own check in 46 minutes, with a final DEF
identical by checksum to that of the recorded build (`runs/signoff_release.rst`).
The first release commit, 8698e66, has the same layout and figures, but its
abstract covered the pins, so the level above could not connect to it.

The silicon of 1.2 carries the RTL in `rtl/`, and every later commit
rebuilds it as the base of 1.3 (`make gds views`, and the first half of `make
signoff`), with a final DEF identical by checksum to that of the 1.2 release
build.

Release 1.1 is commit 11703b8, an all-layer ECO on the routed database of
release 1.0 that widens FRAMES to 32 bits (`runs/eco_frames.rst`). A plain
`make signoff` of that commit, from a clean checkout with `build/` empty,
rebuilds 1.0 and the ECO and signs off both. `make eco-frames` in a clean
clone of 11703b8 rebuilt both final databases identical by checksum to the
release build's, in 262 and 380 s (`runs/release_1_2.rst`). Its ECO files
are not on main.

Release 1.0 is reproduced at commit b9e5312, which holds the recorded
figures of its release run. Its release run was made on commit 520bac2, whose
`runs/signoff.csv` still held an earlier run's figures, so a plain `make
signoff` there fails on `record` alone.

## Targets and results

Each column names its run, unless a row names another: 1.0 is the release
run of commit 520bac2, 1.1 the plain `make signoff` of commit 11703b8
(`runs/signoff_release.rst`), and 1.2 the whole sign-off run with
`--record` of the 1.2 layout build, made from the flow inputs of commit
33df56e, with the own checks on the same build (`runs/release_1_2.rst`). The
plain `make signoff` of release commit 77f40b9 gave the same figures. 1.3 is the whole sign-off run with `--record` of
the ECO build on the 1.2 release build of 77f40b9, with the own checks on the
same build (`runs/eco_status.rst`).

| Target | Limit | 1.0 (520bac2) | 1.1 (11703b8) | 1.2 | 1.3 | Run |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.655 ps) | setup +14.6 ps (`func`), +229.5 ps (`shift`); hold +9.4 ps at FF | setup +14.6 ps (`func`), +106.5 ps (`shift`); hold +9.1 ps at FF | setup +16.4 ps (`func`), +308.3 ps (`shift`); hold +5.8 ps at FF | setup +16.3 ps (`func`), +285.7 ps (`shift`); hold +6.8 ps at FF | sign-off |
| Register-port clock | 100 MHz, asynchronous | met in both modes | met in both modes | met in both modes | met in both modes | sign-off |
| Uncertainty, port budgets | 21 / 8 ps, 310 ps in, 275 ps out, half the register-port period | port registers within 17.0 ps of the mean arrival (limit 34.5) | within 16.9 ps | within 14.6 ps | within 14.5 ps | sign-off |
| Clock tree | | skew 36.7 ps, insertion 280 ps at SS, slew 36 ps | skew 36.9 ps, insertion 280 ps, slew 37 ps | skew 35.8 ps, insertion 263 ps, slew 41 ps | sign-off |
| Flow against sign-off | within 10 ps | WNS 2.2 ps apart; 100 worst endpoints at most 6.4 ps apart | WNS 2.2 ps apart; at most 6.5 ps (setup), 9.2 ps (hold) | WNS 0.2 ps apart (setup), 1.1 ps (hold); at most 4.9 ps (setup), 1.1 ps (hold) | WNS 0.3 ps apart (setup), 0.2 ps (hold); at most 4.9 ps (setup), 0.2 ps (hold) | `make compare-slack` |
| Read at the level above | every pin reached and routed to, every `stk_` and `fec_` port constrained | not read | not read | 393 of 393 nets routed, 0 violations; ports constrained at SS and FF | 393 of 393 nets routed, 0 violations; same pins as 1.2 | `make check-top-read` |
| Hand-off parasitics | SPEF within 3% of sign-off's; view session's worst `clk` setup at SS within 5 ps | | +17.6%; -2.7 ps against +14.6 ps | +0.0%; +16.1 ps against +16.4 ps | `make check-views` |
| SLVT share | at most 28% of instances | 20.7% | 20.7% | 19.2% | 19.2% | `make vt-mix` on `final.v` |
| Outline | 33,760 to 33,761 um2, frozen at RTL freeze | 232.416 x 145.260 um, 60.8% utilization | the same, 60.9% | the same, 61.4% with the spares | the same, 61.4% | sign-off |
| Latency | constant, at most 300 cycles | 298 cycles | 298 cycles | 298 cycles | 298 cycles | bench |
| Rotation loop | at most 24 cycles | 20 cycles, by assertion | 20 cycles | 20 cycles | 20 cycles | bench |
| Throughput | at least 6 symbols per cycle | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (8.7 GBd) | 6 (8.7 GBd) | bench |
| Static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.31% VDD, 1.92% VSS | 2.31% VDD, 1.92% VSS | 2.06% VDD, 1.97% VSS | 2.06% VDD, 1.97% VSS | sign-off |
| Power on the workload | | 114.3 mW, of which 16.4 mW clock tree, 24.2 mW SRAMs | 114.4 mW, 16.5 mW clock tree | 114.4 mW, 16.6 mW clock tree; a timed run adds 8.8 mW of glitches (`runs/power_glitch.rst`) | sign-off, `runs/power.rst` |
| Clock gating | throughout | 10,623 of 19,818 registers (53.6%), 312 gates | 10,639 of 19,850 (53.6%), 312 gates | 10,774 of 19,850 (54.3%), 313 gates; the 224 spare flops ungated | 10,778 of 19,854 (54.3%); the 220 unused spare flops ungated | `make clock-gating` |
| GDS layers | nothing on M8, M9 or their vias | none | none | none | none | `make gds` |
| DRC, LVS | clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 97.9%, 96.7%; 29 of 30, 19 of 20 | 98.0%, 96.8%; 29 of 30, 19 of 20 | 98.0%, 96.8%; 29 of 30, 19 of 20 | 98.0%, 96.9%; 29 of 30, 19 of 20; 18 of 18 status mutants | sign-off |
| Size | at most 164,000 cells; about 82,000 and 12 SRAMs planned | 97,501 synthesized, 109,396 routed, 6 SRAMs | 98,198 synthesized (patched RTL), 109,575 routed | 98,251 synthesized, 112,380 routed, of which 2,016 spare | 98,267 synthesized (1.3 RTL), 112,380 routed, 38 spares used | sign-off |
| ECO | no 1.0 cell moved; cells added and removed within the change's bounds | | 179 added (176 to 208), 0 removed, 0 moved, 0 resized, 333 nets routed again | a new base, no ECO | sign-off, `frozen` and `goals` |
| Spare cells | a group of each type within the radius of every row position, groups in every region, fixed before placement | none | none | 112 groups of 18 cells, every row position within 15 um (worst 14.66 um), 8 to 16 groups a region | 38 used in 8 groups; every row position within twice the radius of an unused cell of each used type | `make check-spares` |
| FRAMES | 32 bits, stops at 0xFFFFFFFF, read whole | 16 bits | past 0xFFFF in 16.8 million cycles; stop at the top, clear and a carry in the snapshot cycle | the same, in the RTL | the same | `make frames-wrap`, `make frames-counter` |
| Random start | the RTL runs from random flop values | | stops at time 0 on a tracker assertion | 8 of 8 seeds pass | `make random-start` |
| Slips at the threshold SNR (16.0 dB) | at most 1 frame in 100 | 0.07 (nominal), 0.15 (fast phase) | unchanged | unchanged | unchanged | `runs/model_runs.rst` |
| Scan | 16 chains, 100 MHz shift | 1,315 to 1,316 flops and 91 in chain 15 | 1,317 to 1,318 and 91 | 1,317 to 1,318 and 91; spare flops on no chain | 1,317 to 1,322 and 91; the four used spare flops in chain 2 | `make scan-shift` |

## Status

Closed in 1.3:

* REVISION, STOPPED and PILOT_LOST in the specification, the interface (with
  the software rule for REVISION), the RTL of 1.3 (`eco/status.patch`), its
  model and its bench, whose refused run now also checks the three fields;
  the counter unit test checks STOPPED at each counter's stop value and
  PILOT_LOST; the twelve runs, frames-wrap, frames-counter and random-start
  pass on the 1.3 RTL, and 18 hand-made mutants of the new logic are killed
  (`make status-mutants`);
* the first ECO from spares: a recorded plan (`eco/status_plan.txt`), its
  review (design review, E1 to E9), flops on gated leaves of the counter and
  snapshot gates, scan links on chain 2, a `reg_clk` read path, and the change
  routed alone against 1.2's fixed wiring on V1 to M5;
* its sign-off with `[frozen]` base layers, pins, pin order, outline and the
  layers V5 to M7, no cell added, removed, moved or resized, and 80 nets
  rerouted within the bounds derived from the plan;
* the equivalence of the 1.3 netlist with the 1.3 RTL, in sign-off and in the
  project's own run;
* `make mask-list`, which lists the masks to order and fails on a changed base
  or held layer, with its failing cases;
* hand-off views of 1.3 with the same abstract pins, read at the level above;
* documents and run records without a person as the subject.

Closed in 1.2:

* 1.1's FRAMES of 32 bits folded into `rtl/` and `tb/`; where the RTL differs
  from 1.1's patch is in the specification's section *Changes in release
  1.2*;
* a clock gate on the frame tracker's event counters, their stop flags and
  the high half of FRAMES (`runs/power.rst`);
* the random-start RTL run, mended at the tracker's reset-seen flag and kept
  as `make random-start`; the counters' clock gate opens on the core reset,
  which `make frames-counter` checks and a copy without that term fails;
* the spare plan (specification, *Spare cells*; integration notes), its
  review (design review, SP1 to SP13), 112 fixed groups in every region,
  their check and its failing cases, and the picture `doc/spares.png`;
* the layers a metal-only ECO may change, in the integration notes;
* hand-off SPEF from the same extraction as sign-off's, and the scan input
  budgets timed one corner a session (`runs/extraction.rst`);
* an abstract whose pins the level above can reach: OpenROAD, reading the
  views as an integrator's tool, found no access point on the first 1.2
  abstract, whose obstructions covered 375 of the 393 signal pins. The
  abstract is now drawn exactly along the edge with the pins cut free, and
  `make check-top-read` routes all 393 nets to it with no violation and
  times every `stk_` and `fec_` port through the models (`runs/top_read.rst`);
* `make check-views` also holds each clock-to-output arc of the FF model below
  the SS model's, which a model written with both corners loaded would break;
* sign-off of 1.2 at every target, and the own checks on its build.

Closed before: the specification, interface and design review (R1 to R10, S1
to S5, P1 to P7), the reference model and its runs, the RTL of every unit at
six lanes with the twelve runs of the testbench on the RTL and both
netlists, constraints of both modes, floorplan, grid and bump map, scan in
16 chains, clock trees, routing on M2 to M7, the ECO stage on the routed
database, the merged GDS, the hand-off views and their check, and releases
1.0 and 1.1.

Open:

* the SRAM has only a typical timing view, so every figure that rests on it
  (paths through it, its power and its share of the drop) is an estimate;
* sign-off's power leaves out glitches, because the workload's activity comes
  from a run without cell delays. A timed run of the workload on the 1.2
  layout, which passes the bench, adds 8.8 mW (8.2%) at TT (`make
  power-glitch`, `runs/power_glitch.rst`); that figure rests on inertial
  delays and full-swing pricing, and only the workload run was timed;
* the layout tool's delay calculation differs from OpenSTA's on some cells
  (10.5 ps on 1.1's worst view path, 0.3 ps on 1.2's); the open timer
  matches sign-off but its model writer drops derates and early arcs, so the
  hand-off models stay with the layout tool (`runs/release_1_2.rst`);
* repair on extracted wires still uses the layout tool's extractor;
* the level above's read of the views (`make check-top-read`) routes to the
  block's pins against the abstract only: no DRC deck has checked a top's
  wires against the block's drawn shapes, and the register port, scan pins
  and resets get no budgets there (`runs/top_read.rst`);
* the rule for a spare flop in the `reg_clk` domain is untried, since 1.3
  needed none; the antennas of an ECO's wires are not checked, because the kit
  has no antenna rules; every group is the only one in reach of some row
  positions;
* 1.3 joins four flops to chain 2, so the `clk` chains differ by up to five
  flops, against one in 1.2;
* the equivalence run of 1.3 needs the names of the registers that the spare
  flops hold, given to the checker in a copy of the netlist; the layout keeps
  the spare names;
* the hold moves of up to 1.0 ps on lane registers between the 1.2 and 1.3
  sign-off runs, far from the change, were not traced;
* two mutants survive, each of a kind shown equivalent (`runs/mutants.rst`);
* mutants that show only once FRAMES passes 0xFFFF cannot be caught by the
  twelve sign-off runs, which end long before; such logic is covered by
  `make frames-wrap` and `make frames-counter` outside the mutant count, and
  the stop at 0xFFFFFFFF rests on the unit testbench, not on a proof;
* for 1.1: its release commit states the ECO's `cells_added` goal as 177 to
  209, one off the derivation; the derived 176 to 208 came after it, and the
  release build's 179 cells lie within both (`runs/eco_frames.rst`).

Checks that this repository writes itself are seen to fail on their cases in
`tests/cases/` (`make selftest`). Flat timing across a hierarchy does not
apply, because the block is one level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and the channel generator |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC of the `func` and `shift` modes, and the west and east pin orders |
| `flow/` | seven-layer platform, floorplan, grid and bumps, spare groups (`flow/spares.txt` is the plan), placement, scan, clock tree, routing, ECO stage, extraction, GDS and views scripts |
| `scripts/` | the project's own checks and the CI driver |
| `eco/` | the 1.3 ECO: RTL patch, spare plan, edit, wiring, routing and final stages, make rules |
| `signoff/` | sign-off configurations of 1.2 and 1.3, their shared part, locked limits and the pending list |
| `doc/` | specification, interface, constraints, design review, integration notes |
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
| `make cts route eco gds views` | clock trees, routing, the ECO stage, the merged GDS and the hand-off views |
| `make bench`, `make mutants` | the testbench, and its mutants, on the RTL through `signoff` |
| `make early` | `signoff --early` on the placed design |
| `make check-floorplan`, `make check-spares`, `make vt-mix`, `make clock-gating`, `make equiv`, `make scan-shift`, `make four-state`, `make check-views`, `make check-top-read`, `make compare-slack` | the project's own checks; `SPARES_USED=FILE` gives the spare check an ECO's list of used spares, and `CHECK_VIEWS_ARGS=--without-signoff` leaves out the comparison with sign-off where none has run |
| `make mask-list` | the GDS of a metal-only ECO (`MASK_ECO`) against that of its base (`MASK_BASE`), layer by layer: the masks to order, and a failure where a base layer, a held layer (`MASK_HELD`) or a layer outside the kit's table differs |
| `make frames-counter`, `make frames-wrap`, `make random-start` | the RTL tests outside sign-off: the FRAMES counter's unit test, the FRAMES wrap run, and the testbench from random flop values |
| `make signoff` | the flow to GDS and views, the whole sign-off run and every own check of 1.2, then the same for the 1.3 ECO |
| `make eco-status`, `make status-gds status-views` | the 1.3 ECO on the 1.2 build, its timing, GDS and views, into `build/status` |
| `make status-signoff`, `make status-checks` | the sign-off of 1.3 and its own checks |
| `make status-function`, `make status-mutants` | the bench of 1.3 through `signoff`, and the mutants of its new logic |
| `make power-glitch` | the workload on `final.v` without and with the cell delays of the power corner, and the power of each run (`FLOW_BUILD=` a finished build) |
| `make doc-pictures` | `doc/layout.png` and `doc/spares.png` from the flow's pictures of the routed block |
| `make model-runs` | the reference-model runs of `runs/model_runs.rst` |

`build/` is a link to a folder under `/var/cache` made by hand; without it,
make creates a plain folder.

`.ci/run` in a clean clone of commit d956d51 with an empty HOME built the
block to GDS and views, made the 1.3 ECO on it with its GDS and views, listed
its masks against the base and passed its 16 steps, the selftest's 33 failing
cases and the 1.3 bench among them, in 19 minutes. One earlier run of the
same steps, made while a whole `make signoff` ran beside it, failed once in
sign-off's own bench build (an invalid precompiled header) and passed when
that step was run again.
