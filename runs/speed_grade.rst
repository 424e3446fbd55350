Speed grade of release 1.5
==========================

Release 1.5 closes the RTL of release 1.4 at 625 ps (1.6 GHz) in the same
outline, and the one layout is signed off at 625 ps and at 689.655 ps. The
survey of 1.4's layout at 625 ps read -39.9 ps of setup at SS with 1,658
failing endpoints (``runs/speed_survey.rst``), and the speed plan took the
flow items first (*Santolina-SVR speed plan of release 1.5*). No RTL item was
needed.

Runs
----

Each run is a whole layout from synthesis to the final database, 8 threads.
WNS and TNS are at SS for setup and FF for hold, in ps, from sign-off's timer
where a sign-off run was made and else from the flow's final timing on the
final extraction. Power is sign-off's on the workload at 1.6 GHz.

=====  ============================================  ==================  ==========  ========  =======  =========
Run    Change                                        setup WNS           TNS         failing   hold     power
=====  ============================================  ==================  ==========  ========  =======  =========
S      release 1.4's layout, timed at 625 ps         -39.9               -27.87 ns   1,658     +9.7     97.42 mW
A      item 1: synthesis and repair at 625 ps        +16.0               0           0         +9.5     99.26 mW
B      A with the DC clock gates barred (item 2)     +15.3 (flow)        0           0         +6.5     97.39 mW
B2     B with the leaves aimed at 48 ps of slew      -17.4 (flow, tree)  \-          \-        \-       not run
C      B with synthesis at 689.655 ps                +12.0 (flow)        0           0         +9.2     97.54 mW
D      C with SLVT recovered after routing and       +12.6               0           0         +9.2     97.50 mW
       chain 6's end moved on the routed database
E      D's changes, with chain 6's end moved in the  +1.2 (flow)         0           0         +8.6     not run
       stitch after the tree
=====  ============================================  ==================  ==========  ========  =======  =========

The folders of the sign-off runs, under ``build/signoff/`` of the work
area: ``survey_1600`` and ``survey_power`` (S), ``a15_timing``, ``a15_power``
and ``a15_1450`` (A), ``b_power`` (B), ``c_power`` (C), and the release runs
``santolina_svr_1600`` and ``santolina_svr`` (D). The survey's 1,658 failing
endpoints are of 40,531 that sign-off counts, 40,720 lines of its endpoint
table with 189 endpoints twice.

Run A. Synthesis at 625 ps gave 104,432 cells against 100,030 and 11.0% SLVT
against 8.1%, and its estimate of WNS fell from -69.0 to -61.4 ps. Placement
read +7.5 ps, the tree +5.1 ps, routing +3.4 ps, and the final timing +15.8 ps
in the flow and +16.0 ps in sign-off's timer (``--only timing``). The same
layout's whole sign-off run at 689.655 ps gave +80.7 ps of setup, +9.5 ps of
hold and 92.61 mW, and every check but ``record`` passed, since its figures
had moved from 1.4's. The expected gain was 40 to 55 ps, and it gained
55.9 ps.

Run B. Repair no longer sizes clock gates up to ``ICGx8DC`` and
``ICGx6p67DC`` (355 of them in A). Setup stayed within 0.5 ps and power fell by
1.87 mW. The hold at FF fell from +9.5 to +6.5 ps. Run H of release 1.4 had
also aimed the tree's leaves at 48 ps of slew, which saved 3.2 mW at 1.45 GHz
and gained setup there. At 625 ps the slower clock edges cost more than the
smaller tree gave: B2 read -17.4 ps at the tree against +3.5 ps for B, so the
leaves keep the libraries' pace. The cause that kept the tree of run H out of
1.4 is found (below), so B's tree could be taken.

Run C. A and B failed the project's floorplan check: synthesis at 625 ps had
put the floorplan at 59.0% of the core against a band of 55 to 58%, and the
worst region at 61.9% after global placement against 60%. Synthesis's own
estimate runs long: 1.4's netlist read -69.0 ps at 689.655 ps in synthesis and
+24.8 ps once routed, so aimed at 625 ps it sized and restructured paths that
repair would have met anyway. C synthesizes at 689.655 ps, which gives the
netlist of release 1.4 cell for cell, and lays it out at 625 ps. Repair took
the SLVT share to 22.7% after placement (18.9% in B) and ended with 2,121
fewer placed cells than B. The floorplan reads 57.4% and the worst region
59.7%, and setup ends 3.3 ps under B's in the flow, with the same power. C is
the release candidate.

Run D. C's ``final.v`` held 28.4% SLVT against the limit of 28%, because the
repairs after placement swapped 8,742 more cells to SLVT. D adds to the ECO
stage a recovery on the routed database: SLVT cells with 60 ps of setup slack
or more go back to LVT in batches of 200, each timed again and undone if it
takes more than 0.5 ps off the worst slack, until 27.5% remain. 1,012 cells
went back and no batch was undone. A first try that timed every cell once and
swapped them all together took the final setup from +12.0 to +3.2 ps, since
several swaps on one path added up.

The four-state check then failed on D's netlist: ``scan_out[6]`` stayed
unknown after the data path had filled, because the tree's stitch had ended
chain 6 on ``u_frame.records[2][10]``, a register that loads under an enable
and has no reset. Moving the end in the stitch after the tree changed three
pins ahead of routing, and that layout (run E) read +1.2 ps. The ECO stage
therefore moves the end on the routed database: of the last 32 flops of such
a chain, the one with a reset or a plain load and the most setup slack on its
QN (``u_frame.in_frame``, 398.7 ps) goes to the end, three pins move and their
nets are routed again, and ``final_scan_chains.txt`` gives the new order. The
setup at the final extraction stayed +12.0 ps. A first choice of the flop
before the pair (``u_window.value_q[90]``) hung the tail's wire on a window
net and read -23.9 ps. D is the release.

========================  =================  ==========  ==============================
Stage of D                setup WNS at SS    hold        other
========================  =================  ==========  ==============================
synthesis (689.655 ps)    -69.0 (estimate)   \-          100,030 cells, 8.1% SLVT
floorplan                 \-                 \-          57.4% utilization
placement, before repair  -118.4             \-          worst region 59.7%
placement, after repair   +9.7               \-          22.7% SLVT, 108,013 cells
clock tree                -1.6               +9.8 (FF)
global route              -15.8, then +5.3   +5.9 (FF)   no overflow
detailed route            +2.7               -1.7 (FF)
ECO stage                 +5.3               +9.8 (FF)   27.5% SLVT, chain 6's end
                                                         moved, 0 DRC markers
final extraction          +12.0              +9.2 (FF)   117,160 cells
========================  =================  ==========  ==============================

Up to the ECO stage the flow times on the layout tool's extraction, and the
final line on the extraction that sign-off makes, which reads about 7 ps
better on this layout.

The view session
----------------

The layout tool times the inputs of a gate that trace back to the same
registers as switching together, which adds delay and slew that sign-off's
tables do not have. In its session that writes the timing models, where
``scan_en`` is held at 0 and the scan multiplexers pass D, the term appeared on
the full adders of the vectoring CORDIC: 26.06 ps from the table plus 9.25 ps,
times the derate, 37.1 ps against sign-off's 27.4 ps. That took 19.5 ps off
the worst ``clk`` setup of run H's views. The flow's other sessions leave
``scan_en`` free and did not show it. The view session now takes the inputs
one by one (a hook of the layout tool, ``tools/pnr_hooks.tcl``), and on run H
it then read +32.4 ps, sign-off's figure.

Release
-------

Both whole sign-off runs of D, ``signoff run signoff/santolina_svr_1600.toml
--record`` and ``signoff run signoff/santolina_svr.toml --record`` on the
layout build of the flow inputs of commit e85bac9, gave ``SIGNOFF PASS`` with
28 checks each::

  SIGNOFF PASS santolina_svr_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=97.501 period_ns=0.625 setup_slack_ns=0.0126 hold_slack_ns=0.009224 ... throughput_gbaud=9.6
  SIGNOFF PASS santolina_svr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=91.004 period_ns=0.68966 setup_slack_ns=0.077255 hold_slack_ns=0.009224 ... throughput_gbaud=8.7

Every own check passed on the same build: the floorplan check (57.37%, worst
region 59.7%), ``make vt-mix`` (27.5%), ``make clock-gating``, ``make equiv``,
``make scan-shift`` on ``final_scan_chains.txt``, ``make four-state``, ``make
check-spares``, the RTL and unit tests and their mutants, ``make
equiv-release`` (20 units), ``make compare-slack`` (WNS 0.6 ps apart, at most
4.2 ps at the 100 worst endpoints), ``make check-views`` at both grades (view
session 12.5 against 12.6 ps and 77.1 against 77.3 ps, SPEF +0.0%), ``make
check-top-read`` on both views folders, and the selftest's 46 failing cases.
``make power-glitch`` at 1.6 GHz adds 8.61 mW (9.5%) over 90.39 mW.

Release 1.4 against release 1.5
-------------------------------

The table below is generated by ``make release-table`` (``scripts/release_table.py``)
and copied here unchanged. Release 1.4 is the whole sign-off run of its
release build at 1.45 GHz and the survey's timing and power runs at 1.6 GHz
(``survey_1600``, ``survey_power``), with the glitch runs of its release build
at both clocks. Release 1.5 is D with the runs above.

===========================================================  ===============================================  =======================================
Figure                                                       1.4                                              1.5
===========================================================  ===============================================  =======================================
sign-off runs, 1.45 GHz                                      PASS, 28 checks passed                           PASS, 28 checks passed
sign-off runs, 1.6 GHz                                       FAIL, 7 checks passed; PARTIAL, 2 checks passed  PASS, 28 checks passed
cells, synthesized and placed                                100,024, 112,895                                 100,024, 117,160
cell area at synthesis, SRAMs included                       16,710 um2                                       16,710 um2
cell area placed, standard cells and SRAMs                   17,668 um2, 2,107 um2                            17,980 um2, 2,107 um2
utilization at the floorplan, worst region                   57.37%, 59.2%                                    57.37%, 59.7%
threshold voltage, share of instances                        LVT 80.0%, SLVT 20.0%, RVT 0.0%                  LVT 72.5%, SLVT 27.5%, RVT 0.0%
clock tree power, buffers, gates                             15.38 mW, 1,270, 369                             13.89 mW, 1,295, 369
clock tree levels (buffers to a flop)                        7.39 mean, 6 to 9                                6.37 mean, 5 to 8
insertion delay, skew, slew at SS                            273 ps, 34.0 ps, 32 ps                           253 ps, 38.8 ps, 31 ps
registers on the bare clock                                  6,186 of 20,246                                  6,186 of 20,246
registers behind a gate                                      69.4%                                            69.4%
mean share of cycles a clock stops                           41.7%                                            41.7%
hold buffers, of which at SRAM inputs                        5,523, 170                                       5,338, 243
setup at SS, func and shift, 689.655 ps                      +24.8 ps, +268.1 ps                              +77.3 ps, +233.2 ps
hold at FF, func and shift, 689.655 ps                       +9.7 ps, +9.7 ps                                 +9.2 ps, +9.2 ps
setup at SS, 689.655 ps: clock gate enables                  +92.3 ps, 0 of 369 failing, 0.000 ns             +148.1 ps, 0 of 369 failing, 0.000 ns
setup at SS, 689.655 ps: frame buffer and SRAM paths         +102.8 ps, 0 of 2,969 failing, 0.000 ns          +115.2 ps, 0 of 2,969 failing, 0.000 ns
setup at SS, 689.655 ps: ports                               +85.1 ps, 0 of 280 failing, 0.000 ns             +121.8 ps, 0 of 280 failing, 0.000 ns
setup at SS, 689.655 ps: register port and crossings         +78.8 ps, 0 of 718 failing, 0.000 ns             +118.4 ps, 0 of 772 failing, 0.000 ns
setup at SS, 689.655 ps: lane front                          +25.7 ps, 0 of 9,170 failing, 0.000 ns           +78.1 ps, 0 of 9,169 failing, 0.000 ns
setup at SS, 689.655 ps: phase lane CORDIC and fourth power  +24.8 ps, 0 of 15,069 failing, 0.000 ns          +79.7 ps, 0 of 15,067 failing, 0.000 ns
setup at SS, 689.655 ps: tracker                             +31.0 ps, 0 of 4,002 failing, 0.000 ns           +77.3 ps, 0 of 4,002 failing, 0.000 ns
setup at SS, 689.655 ps: window                              +41.0 ps, 0 of 5,942 failing, 0.000 ns           +81.4 ps, 0 of 5,942 failing, 0.000 ns
setup at SS, 689.655 ps: unwrap                              +53.9 ps, 0 of 608 failing, 0.000 ns             +88.3 ps, 0 of 608 failing, 0.000 ns
setup at SS, 689.655 ps: frame track                         +51.7 ps, 0 of 543 failing, 0.000 ns             +103.7 ps, 0 of 492 failing, 0.000 ns
setup at SS, 689.655 ps: output stage                        +158.9 ps, 0 of 860 failing, 0.000 ns            +151.8 ps, 0 of 860 failing, 0.000 ns
setup at SS, 689.655 ps: other                               +97.6 ps, 0 of 161 failing, 0.000 ns             +97.6 ps, 0 of 161 failing, 0.000 ns
setup at SS, func and shift, 625 ps                          -39.9 ps, +204.1 ps                              +12.6 ps, +169.2 ps
hold at FF, func and shift, 625 ps                           +9.7 ps, +9.7 ps                                 +9.2 ps, +9.2 ps
setup at SS, 625 ps: clock gate enables                      +27.7 ps, 0 of 369 failing, 0.000 ns             +83.4 ps, 0 of 369 failing, 0.000 ns
setup at SS, 625 ps: frame buffer and SRAM paths             +46.0 ps, 0 of 2,969 failing, 0.000 ns           +50.6 ps, 0 of 2,969 failing, 0.000 ns
setup at SS, 625 ps: ports                                   +20.4 ps, 0 of 280 failing, 0.000 ns             +57.1 ps, 0 of 280 failing, 0.000 ns
setup at SS, 625 ps: register port and crossings             +14.1 ps, 0 of 718 failing, 0.000 ns             +53.7 ps, 0 of 772 failing, 0.000 ns
setup at SS, 625 ps: lane front                              -39.0 ps, 457 of 9,170 failing, -7.379 ns        +13.5 ps, 0 of 9,169 failing, 0.000 ns
setup at SS, 625 ps: phase lane CORDIC and fourth power      -39.9 ps, 786 of 15,069 failing, -13.078 ns      +15.0 ps, 0 of 15,067 failing, 0.000 ns
setup at SS, 625 ps: tracker                                 -33.6 ps, 375 of 4,002 failing, -7.025 ns        +12.6 ps, 0 of 4,002 failing, 0.000 ns
setup at SS, 625 ps: window                                  -23.7 ps, 28 of 5,942 failing, -0.306 ns         +16.8 ps, 0 of 5,942 failing, 0.000 ns
setup at SS, 625 ps: unwrap                                  -10.7 ps, 4 of 608 failing, -0.024 ns            +23.7 ps, 0 of 608 failing, 0.000 ns
setup at SS, 625 ps: frame track                             -12.9 ps, 8 of 543 failing, -0.063 ns            +39.0 ps, 0 of 492 failing, 0.000 ns
setup at SS, 625 ps: output stage                            +94.2 ps, 0 of 860 failing, 0.000 ns             +87.2 ps, 0 of 860 failing, 0.000 ns
setup at SS, 625 ps: other                                   +65.2 ps, 0 of 161 failing, 0.000 ns             +65.3 ps, 0 of 161 failing, 0.000 ns
power on the workload, 1.45 GHz                              90.88 mW                                         91.00 mW
flops, 1.45 GHz                                              30.96 mW (20,246)                                31.21 mW (20,246)
clock tree, 1.45 GHz                                         15.38 mW                                         13.89 mW
combinational logic, 1.45 GHz                                18.12 mW (80,070)                                17.85 mW (78,840)
hold buffers, 1.45 GHz                                       1.37 mW (5,523)                                  1.34 mW (5,338)
other repair cells, 1.45 GHz                                 2.21 mW (4,940)                                  3.88 mW (10,539)
scan_en tree, 1.45 GHz                                       0.00 mW (477)                                    0.00 mW (533)
SRAMs, Liberty view, 1.45 GHz                                15.64 mW                                         15.63 mW
SRAM adder of sign-off, 1.45 GHz                             7.20 mW                                          7.20 mW
leakage, within the kinds, 1.45 GHz                          1.10 mW                                          1.19 mW
lanes, each, 1.45 GHz                                        5.58 to 5.64 mW (6 lanes)                        5.58 to 5.67 mW (6 lanes)
window and unwrap, 1.45 GHz                                  6.30 mW                                          6.29 mW
tracker, 1.45 GHz                                            5.88 mW                                          5.88 mW
frame buffer and SRAMs, 1.45 GHz                             16.66 mW                                         16.66 mW
output stage, 1.45 GHz                                       1.17 mW                                          1.17 mW
power on the workload, 1.6 GHz                               97.42 mW                                         97.50 mW
flops, 1.6 GHz                                               33.52 mW (20,246)                                33.80 mW (20,246)
clock tree, 1.6 GHz                                          16.79 mW                                         15.14 mW
combinational logic, 1.6 GHz                                 19.33 mW (80,070)                                19.04 mW (78,840)
hold buffers, 1.6 GHz                                        1.49 mW (5,523)                                  1.46 mW (5,338)
other repair cells, 1.6 GHz                                  2.38 mW (4,940)                                  4.16 mW (10,539)
scan_en tree, 1.6 GHz                                        0.00 mW (477)                                    0.00 mW (533)
SRAMs, Liberty view, 1.6 GHz                                 16.70 mW                                         16.70 mW
SRAM adder of sign-off, 1.6 GHz                              7.20 mW                                          7.20 mW
leakage, within the kinds, 1.6 GHz                           1.10 mW                                          1.19 mW
lanes, each, 1.6 GHz                                         5.96 to 6.06 mW (6 lanes)                        5.97 to 6.09 mW (6 lanes)
window and unwrap, 1.6 GHz                                   6.81 mW                                          6.80 mW
tracker, 1.6 GHz                                             6.42 mW                                          6.42 mW
frame buffer and SRAMs, 1.6 GHz                              17.81 mW                                         17.81 mW
output stage, 1.6 GHz                                        1.27 mW                                          1.26 mW
IR drop, VDD and VSS, 1.45 GHz                               1.64%, 1.55%                                     1.63%, 1.53%
IR drop, VDD and VSS, 1.6 GHz                                1.75%, 1.70%                                     1.73%, 1.68%
glitch power of make power-glitch, 1.45 GHz                  +7.92 mW (9.5%) over 83.32 mW                    not run
glitch power of make power-glitch, 1.6 GHz                   +8.60 mW (9.5%) over 90.30 mW                    +8.61 mW (9.5%) over 90.39 mW
===========================================================  ===============================================  =======================================

The repair cells grow from 4,940 to 10,539, which is what repair at 625 ps on
the netlist of 1.4 costs, and the clock tree draws 1.5 mW less at either clock
without the DC gates. The power at 1.6 GHz is 0.1 mW above that of 1.4's layout
run at 1.6 GHz, and 12.5 mW under the goal. Hold at FF stays +9.2 ps against
+9.7 ps.
