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

**Release 1.1 is commit 11703b8.** It widens FRAMES to 32 bits, as an
all-layer ECO on the routed database of release 1.0 (`eco/`,
`runs/eco_frames.rst`). A plain `make signoff` of that commit, from a clean
checkout with `build/` empty, rebuilds 1.0 and the ECO and gives
`SIGNOFF PASS` for both `santolina_svr` and `santolina_svr-frames`, and the
project's own checks pass on both (`runs/signoff_release.rst`).

Release 1.0 is reproduced at commit b9e5312, which holds the recorded
figures of its release run. Its release run was made on commit 520bac2, whose
`runs/signoff.csv` still held an earlier run's figures, so a plain `make
signoff` there fails on `record` alone.

## Targets and results

Each column names its run, unless a row names another: 1.0 is the release
run of commit 520bac2 and 1.1 the plain `make signoff` of commit 11703b8
(`runs/signoff_release.rst`), whose figures lie within the record check of
`runs/signoff.csv`.

| Target | Limit | 1.0 (520bac2) | 1.1 (11703b8) | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.655 ps) | setup +14.6 ps (`func`), +229.5 ps (`shift`); hold +9.4 ps at FF | setup +14.6 ps (`func`), +106.5 ps (`shift`); hold +9.1 ps at FF | sign-off |
| Register-port clock | 100 MHz, asynchronous | met in both modes | met in both modes | sign-off |
| Uncertainty, port budgets | 21 / 8 ps, 310 ps in, 275 ps out, half the register-port period | port registers within 17.0 ps of the mean arrival (limit 34.5) | within 16.9 ps | sign-off |
| Clock tree | | skew 36.7 ps, insertion 280 ps at SS, slew 36 ps | skew 36.9 ps, insertion 280 ps, slew 37 ps | sign-off |
| Flow against sign-off | within 10 ps | WNS 2.2 ps apart; 100 worst endpoints at most 6.4 ps apart | WNS 2.2 ps apart; at most 6.5 ps (setup), 9.2 ps (hold) | `make compare-slack` |
| SLVT share | at most 28% of instances | 20.7% | 20.7% | `make vt-mix` on `final.v` |
| Outline | 33,760 to 33,761 um2, frozen at RTL freeze | 232.416 x 145.260 um, 60.8% utilization | the same, 60.9% | sign-off |
| Latency | constant, at most 300 cycles | 298 cycles | 298 cycles | bench |
| Rotation loop | at most 24 cycles | 20 cycles, by assertion | 20 cycles | bench |
| Throughput | at least 6 symbols per cycle | 6 (8.7 GBd) | 6 (8.7 GBd) | bench |
| Static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.31% VDD, 1.92% VSS | 2.31% VDD, 1.92% VSS | sign-off |
| Power on the workload | | 114.3 mW, of which 16.4 mW clock tree, 24.2 mW SRAMs | 114.4 mW, 16.5 mW clock tree | sign-off, `runs/power.rst` |
| Clock gating | throughout | 10,623 of 19,818 registers (53.6%), 312 gates | 10,639 of 19,850 (53.6%), 312 gates | `make clock-gating` |
| GDS layers | nothing on M8, M9 or their vias | none | none | `make gds`, `make frames-gds` |
| DRC, LVS | clean | DRC 0, router 0, LVS clean | DRC 0, router 0, LVS clean | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 97.9%, 96.7%; 29 of 30, 19 of 20 | 98.0%, 96.8%; 29 of 30, 19 of 20 | sign-off |
| Size | at most 164,000 cells; about 82,000 and 12 SRAMs planned | 97,501 synthesized, 109,396 routed, 6 SRAMs | 98,198 synthesized (patched RTL), 109,575 routed | sign-off |
| ECO | no 1.0 cell moved; cells added and removed within the change's bounds | | 179 added (176 to 208), 0 removed, 0 moved, 0 resized, 333 nets routed again | sign-off, `frozen` and `goals` |
| FRAMES | 32 bits, stops at 0xFFFFFFFF, read whole | 16 bits | past 0xFFFF in 16.8 million cycles; stop at the top, clear and a carry in the snapshot cycle | `make frames-wrap`, `make frames-counter` |
| Slips at the threshold SNR (16.0 dB) | at most 1 frame in 100 | 0.07 (nominal), 0.15 (fast phase) | unchanged | `runs/model_runs.rst` |
| Scan | 16 chains, 100 MHz shift | 1,315 to 1,316 flops and 91 in chain 15 | 1,317 to 1,318 and 91 | `make scan-shift` |

## Status

Closed:

* specification, interface, design review (R1 to R10, S1 to S5, and P1 to P7
  for the power plan change), bit-exact reference model and its runs;
* RTL of every unit at six lanes, with the twelve runs of the testbench on the
  RTL and on the synthesized and routed netlists;
* constraints of both modes, floorplan, grid and bump map, scan in 16 chains
  stitched along the clock tree, clock trees, routing on M2 to M7, the ECO
  stage on the routed database and the merged GDS;
* sign-off of 1.0 and of the 1.1 ECO: timing at SS and FF in both modes, DRC,
  LVS, equivalence, coverage, mutants, power and static IR drop, and for the
  ECO the frozen layout and its goals, all passing;
* release 1.1: FRAMES is 32 bits and read whole at 0x10, as an ECO script on
  1.0's final database with the RTL and testbench change as a patch in `eco/`;
  1.0's sources are unchanged and `make` still rebuilds and signs off 1.0;
* the flow's final timing agrees with sign-off's within 10 ps at the 100
  worst endpoints, on both layouts (`make compare-slack`, `make
  frames-checks`);
* hand-off views of 1.1 (GDS, LEF, Liberty at SS and FF, netlist, SPEF, and
  SDC that stands alone) with their check, which reads each SDC view in a
  fresh timing session, pin order files and the integration notes
  (`doc/integration.rst`).

Open:

* the SRAM has only a typical timing view, so every figure that rests on it
  (paths through it, its power and its share of the drop) is an estimate;
* the power leaves out glitches, because the workload's activity comes from a
  run without cell delays;
* the flow's extraction reads about 18% more wire capacitance than
  sign-off's, so the hand-off SPEF and timing models are slightly
  pessimistic: the slow model's session reads the worst path of `clk` at
  -2.7 ps where sign-off reads +14.6 ps (`doc/integration.rst`);
* no tool of a level above has read the abstract (LEF) and the timing models
  yet; `make check-views` holds them to the netlist and the die only;
* one mutant in the frame buffer's flags survives; it is equivalent while
  `scan_en` is low, which sign-off holds (`runs/mutants.rst`);
* mutants that show only once FRAMES passes 0xFFFF cannot be caught by the
  twelve sign-off runs, which end long before; such logic is covered by
  `make frames-wrap` and `make frames-counter` outside the mutant count, and
  the stop at 0xFFFFFFFF rests on the unit testbench, not on a proof;
* a new scan chain head of 1.1 (`scan_in[11]` into a lane's coefficient
  register) reads hold 9.2 ps higher in the flow than in sign-off, close to
  the 10 ps limit of the comparison, because the two count the scan input
  budget from different reference registers at FF;
* the release commit states the ECO's `cells_added` goal as 177 to 209, one
  off the derivation; the derived 176 to 208 came after it, and the release
  build's 179 cells lie within both (`runs/eco_frames.rst`);
* an RTL simulation from random flop values (not the sign-off bench, which
  starts the RTL from zero) stops at time 0 on the tracker's broadcast
  assertion in `rtl/svr_tracker.sv`, whose reset-seen flag can start at one;
  the netlists from random starts pass;
* the frame tracker's event counters (128 bits in 1.1) load on events and
  could be gated, which was not done.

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
| `flow/` | seven-layer platform, floorplan, grid and bumps, placement, scan, clock tree, routing, ECO, GDS and views scripts |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of 1.0 and of the ECO, their shared part, locked limits and the pending list |
| `eco/` | the ECO of release 1.1: RTL and testbench patch, ECO script and its make rules |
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
| `make check-floorplan`, `make vt-mix`, `make clock-gating`, `make equiv`, `make scan-shift`, `make four-state`, `make check-views`, `make compare-slack` | the project's own checks |
| `make frames-src`, `make frames-synth`, `make eco-frames`, `make frames-gds frames-views` | the ECO of 1.1: patched sources, their synthesis, the ECO on 1.0's final database, its GDS, pictures and views |
| `make frames-equiv`, `make frames-counter`, `make frames-wrap`, `make frames-checks` | the ECO's own checks |
| `make signoff` | both flows, the whole sign-off run of 1.0 and of the ECO, and the own checks on both |
| `make model-runs` | the reference-model runs of `runs/model_runs.rst` |

`build/` is a link to a folder under `/var/cache` made by hand; without it,
make creates a plain folder.
