# Santolina-SVR

Santolina-SVR recovers polarization and carrier phase for one wavelength of a
self-coherent receiver. Each core cycle it takes six symbols from the
equalizer as 7-bit Stokes vectors, undoes the polarization rotation of the
fiber with a tracked quaternion, removes the residual phase about the carrier
axis with a windowed fourth-power estimator, holds each 256-cycle frame in
SRAM so that quadrant slips can be repaired from the next pilot, and hands a
16-bit soft field and two differentially decoded bits per symbol to the FEC
decoder. It is one flat block on ASAP7 cut to seven metal layers, at 1.45 GHz.

**The block is not signed off.** See the status below.

![routed block, drawn by flow/picture.tcl](doc/layout.png)

## Targets and results

Figures from the second whole sign-off run, on the layout of commit 784d4ec
with the sign-off configuration of commit 12859ff (`runs/signoff_second.rst`),
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.655 ps) | setup slack +25.5 ps; hold +7.7 ps at FF | sign-off |
| Register-port clock | 100 MHz, asynchronous | met in both modes | sign-off |
| Scan shift | 100 MHz, 16 chains | setup +286.1 ps in `shift`; 16 chains of 1,315 to 1,316 flops and 91 in chain 15 | sign-off; floorplan check |
| Uncertainty, port budgets | 21 / 8 ps, 310 ps in, 275 ps out, half the register-port period | as set in `constraints/`; port registers within 17.7 ps of the mean arrival | sign-off |
| SLVT share | at most 28% of instances | 22.1% of the routed netlist | `make vt-mix` on `final.v` |
| Outline | 1.6:1, 56% at the first netlist | 232.416 x 145.260 um (1.600), 55.9% | floorplan check |
| Latency | constant, at most 300 cycles | 298 cycles in every run | bench |
| Rotation loop | at most 24 cycles | 20 cycles, by assertion | bench |
| Throughput | 12 symbols per cycle (17.4 GBd) | 6 symbols per cycle (8.7 GBd) at 6 lanes | bench; **open** |
| Static IR drop | at most 3% per rail | 1.67% VDD, **4.01% VSS** | sign-off; **open** |
| GDS layers | nothing on M8, M9 or their vias | none | `make gds` |
| DRC, LVS | clean | DRC 0, router 0, LVS clean | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 97.8% lines, 96.4% branches; 29 of 30 and 19 of 20 | sign-off |
| Size | about 82,000 cells, 12 SRAMs | 98,031 cells, 6 SRAMs at 6 lanes | synthesis |
| Slips at the threshold SNR (16.0 dB) | at most 1 frame in 100 | 0.07 (nominal) and 0.15 (fast phase) at 6 lanes | `runs/model_runs.rst` |
| Power on the workload | | 125.2 mW, of which 17.8 mW clock | sign-off |

## Status

The block is placed, routed and merged to GDS at full size (six lanes, six
SRAMs) from committed files, and has been through two whole sign-off runs. The
second failed only the static drop on VSS, which is listed as open.
The RTL is frozen at commit 384e83d (98,031 cells, die 232.416 x 145.260 um).
Every open item stands in `signoff/pending` with its figure and reason.

Closed:

* specification, interface, review table and reference model, with the model
  runs that settle the slip rate, the slip records and the renormalization;
* RTL of every unit at six lanes, bit-exact with the model in all eleven
  bench runs, also from random starts and on the synthesized and routed
  netlists;
* constraints of both modes, the floorplan, grid, scan (16 chains), clock
  trees, routing on M2 to M7 and the GDS;
* timing at both corners, DRC, LVS, equivalence, coverage and mutants at
  sign-off, and the project's own checks (floorplan, threshold mix, GDS
  layers, clock spread, scan shift, four-state reset, equivalence in CI).

Open:

* throughput: six symbols per cycle against the twelve of the locked goal,
  because the first synthesis set the lane count to six (`runs/sizing.rst`);
* static drop on VSS of 4.0% against 3% at the east edge (`runs/signoff_second.rst`);
* the flow's own setup figure after routing is negative, while sign-off's
  extraction meets the clock.

Checks that this repository writes itself are seen to fail on their cases in
`tests/cases/` (`make selftest`). Flat timing across a hierarchy does not
apply, because the block is one level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and the channel generator |
| `tb/` | self-checking top-level testbench (eleven runs) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform, floorplan, grid, placement, scan, clock tree, routing and GDS scripts |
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
| `make cts route gds` | clock trees, routing and the merged GDS |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants` | the testbench and its mutants through `signoff` |
| `make early` | `signoff --early` on the placed design |
| `make check-floorplan`, `make vt-mix`, `make equiv`, `make scan-shift`, `make four-state` | the project's own checks |
| `make signoff` | the whole sign-off run |
| `make model-runs` | the reference-model runs of `runs/model_runs.rst` |

`build/` is a link to a folder under `/var/cache` made by hand; without it,
make creates a plain folder.
