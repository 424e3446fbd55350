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

**Release 1.0 is commit 520bac2 (tag `v1.0`). Its `make signoff`, from a
clean checkout with `build/` empty, gave `SIGNOFF PASS` (28 checks passed),
and the project's own checks passed** (`runs/signoff_release.rst`).

## Targets and results

Figures from the release run of commit 520bac2 (`make signoff` with
`--record`, figures in `runs/signoff.csv`), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.655 ps) | setup slack +14.6 ps (`func`), +229.5 ps (`shift`); hold +9.4 ps at FF in both modes | sign-off |
| Register-port clock | 100 MHz, asynchronous | met in both modes | sign-off |
| Uncertainty, port budgets | 21 / 8 ps, 310 ps in, 275 ps out, half the register-port period | as set in `constraints/`; port registers within 17.0 ps of the mean arrival (limit 34.5) | sign-off |
| Clock tree | | skew 36.7 ps, insertion 280 ps at SS, slew 36 ps | sign-off |
| Flow against sign-off | within 10 ps | WNS 2.2 ps apart, the 100 worst endpoints at most 6.4 ps apart | `make compare-slack` |
| SLVT share | at most 28% of instances | 20.7% of the routed netlist | `make vt-mix` on `final.v` |
| Outline | 33,760 to 33,761 um2, frozen at RTL freeze | 232.416 x 145.260 um, 33,760.7 um2, 60.8% utilization | sign-off |
| Latency | constant, at most 300 cycles | 298 cycles in every run | bench |
| Rotation loop | at most 24 cycles | 20 cycles, by assertion | bench |
| Throughput | at least 6 symbols per cycle | 6 symbols per cycle (8.7 GBd) | bench |
| Static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.31% VDD, 1.92% VSS | sign-off |
| Power on the workload | | 114.3 mW (3.4 W/mm2), of which 16.4 mW clock tree, 24.2 mW SRAMs, 2.4 mW hold buffers | sign-off, `runs/power.rst` |
| Clock gating | throughout | 10,623 of 19,818 registers (53.6%) behind 312 clock gates; the ungated groups load every cycle, listed with reasons in `runs/power.rst` | `make clock-gating` |
| GDS layers | nothing on M8, M9 or their vias | none | `make gds` |
| DRC, LVS | clean | DRC 0, router 0, LVS clean | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 97.9% lines, 96.7% branches; 29 of 30 and 19 of 20 | sign-off |
| Size | at most 164,000 cells; about 82,000 and 12 SRAMs planned | 97,501 synthesized cells, 109,396 routed, 6 SRAMs at 6 lanes | sign-off |
| Slips at the threshold SNR (16.0 dB) | at most 1 frame in 100 | 0.07 (nominal) and 0.15 (fast phase) at 6 lanes | `runs/model_runs.rst` |
| Scan | 16 chains, 100 MHz shift | 16 chains of 1,315 to 1,316 flops and 91 in chain 15, stitched along the clock tree | `make scan-shift` |

## Status

Closed:

* specification, interface, design review (R1 to R10, S1 to S5, and P1 to P7
  for the power plan change), bit-exact reference model and its runs;
* RTL of every unit at six lanes, with the twelve runs of the testbench on the
  RTL and on the synthesized and routed netlists;
* constraints of both modes, floorplan, grid and bump map, scan in 16 chains
  stitched along the clock tree, clock trees, routing on M2 to M7, the ECO
  stage on the routed database and the merged GDS;
* sign-off: timing at SS and FF in both modes, DRC, LVS, equivalence,
  coverage, mutants, power and static IR drop, all passing;
* the flow's final timing agrees with sign-off's within 10 ps at the 100
  worst endpoints (`make compare-slack`);
* hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) with
  their check, pin order files and the integration notes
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
* one mutant in the frame buffer's flags survives; it is equivalent while
  `scan_en` is low, which sign-off holds (`runs/mutants.rst`);
* an RTL simulation from random flop values (not the sign-off bench, which
  starts the RTL from zero) stops at time 0 on the tracker's broadcast
  assertion in `rtl/svr_tracker.sv`, whose reset-seen flag can start at one;
  the netlists from random starts pass;
* the frame tracker's event counters (112 bits) load on events and could be
  gated, which was not done.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, constraints, design review, integration notes |
| `runs/` | run table and run records |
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
| `make signoff` | the whole flow, the whole sign-off run and the own checks |
| `make model-runs` | the reference-model runs of `runs/model_runs.rst` |

`build/` is a link to a folder under `/var/cache` made by hand; without it,
make creates a plain folder.
