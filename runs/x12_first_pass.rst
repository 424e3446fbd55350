Twelve-lane derivative, first full pass to sign-off
===================================================

This record closes the first full pass of ``santolina_svr_x12``: the hardened
lane ``svr_lane_x12`` and the top that places it twelve times, both taken to
GDS and through the machine's sign-off, and the checks that read both levels
together. It follows ``lane_x12_first_pass.rst`` (the lane and its budgets)
and ``x12_top_layout.rst`` (the top's floorplan tries).

Unless a row names another run, every figure is from the build of commit
244b9c6 on this machine (``make lane-gds lane-views x12-gds x12-views``,
4 min 30 s from an empty build folder at pinned thread counts; the top's
``final.def`` was the same byte for byte in two builds of 56192cd). The
stage figures of both levels are the same at 56192cd and 244b9c6. WNS is
at SS for setup and at FF for hold, in ps.

Both levels by stage
--------------------

Lane ``svr_lane_x12`` (outline 84.672 x 30.780 um):

=====================================  ========  ========  ======  ========  =======
Stage                                  setup     TNS       hold    overflow  markers
=====================================  ========  ========  ======  ========  =======
placed, after repair                   +21.4     0         \-      \-        \-
clock tree, after repair               +17.1     0         +10.0   \-        \-
global route, after repair             +13.8     0         +10.0   0         \-
routed, extracted, before the ECO      +18.4     0         +8.6    0         0
after the ECO                          +18.4     0         +10.6   0         0
final timing (final extraction)        +22.1     0         +10.4   0         0
=====================================  ========  ========  ======  ========  =======

10,194 cells from synthesis, 12,098 after routing (12,500 with taps),
1,863.3 um2 of cells at 71.5%, SLVT 21.2%.

Top ``santolina_svr_x12`` (die 302.400 x 189.000 um):

=====================================  ========  ========  ======  ========  =======
Stage                                  setup     TNS       hold    overflow  markers
=====================================  ========  ========  ======  ========  =======
placed, before repair                  -187.3    -41,561   \-      \-        \-
placed, after repair                   +10.8     0         \-      \-        \-
clock tree, after repair               -28.2     -767.2    +10.0   \-        \-
global route, before repair            -38.8     -2,577.5  -6.9    0         \-
global route, after repair             -25.2     -328.5    +10.0   0         \-
routed, extracted, before the ECO      -7.8      -51.5     +7.9    0         0
after the ECO                          -1.3      -1.3      +10.2   0         0
final timing (final extraction)        +3.8      0         +9.9    0         0
=====================================  ========  ========  ======  ========  =======

The stages up to the ECO time on the router's own extraction; the final row
times the open extractor's SPEF of the final DEF, as sign-off does. 45,119
cells from synthesis, 86,660 after routing (fill and taps aside, 1,710 of
them spares), SLVT 27.0% of the top's cells against the limit of 28%.

What the sign-off runs found, and what each fix was
---------------------------------------------------

Every row is a whole run of ``signoff run signoff/santolina_svr_x12.toml``
on the commit's build. The lane's runs passed throughout.

========  ===================================================  ==========================================
Commit    What failed                                          Cause and fix
========  ===================================================  ==========================================
2bd1096   drc: 9 markers at lane 11                            The top's router ran M4 along a lane's north
                                                               edge beside lane shapes that the abstract
                                                               clipped to the outline. M2 to M5 obstructed
                                                               over each lane and 0.1 um round it, but for
                                                               a strip along the pin edge.
cdd6ece   lvs: short of net22358 to net23262 (25 passed)       The window cut round each pin hid the
                                                               lane's own wires inside it; a top wire ran
                                                               0.007 um from a lane via. M2 and M3 closed
                                                               over the whole lane in the same commit.
2b04a68   routing: 2,371 end-of-line keep-out markers on M4    The abstract now showed the pin's own wires
          at the lanes' pin edges; drc: one V4 0.030 um from   inside its window, cut at the window's edge,
          a lane's V4 (rule 33 nm) at lane 9's pin             where the obstruction of the same wire began
                                                               inside the end's keep-out; and it had no
                                                               cut layers. dd81cb4 cuts a pocket of the
                                                               keep-out ahead of each such end (105) and
                                                               brings the cuts in the windows back (own
                                                               cuts in the port, others as obstructions).
2b04a68   levels, power, ir: the lane's report was missing     The lane's run had been started beside the
                                                               top's and empties its folder first; the top
                                                               is now run after the lane's run has ended.
dd81cb4   structure: two drivers of scan_out[0]                The net from lane 0's scan_out into its top
                                                               segment had kept the port's name, and a
                                                               buffer left on it stood beside the port's
                                                               net. 56192cd renames those nets.
56192cd   routing: 12 end-of-line keep-out markers on M4, at   A neighbour's shape in the window, 0.024 um
          c3[10] of each lane (28 checks passed, drc and lvs  from the pin's wire, lay 0.00025 um inside
          among them)                                          the side of the keep-out behind the cut
                                                               end. 244b9c6 extends each pocket 0.050 um
                                                               behind the end and cuts other nets' shapes
                                                               in the window back from it.
========  ===================================================  ==========================================

The run of dd81cb4 was stopped after its structure failure. The routing
check's tile reports of 56192cd also list markers of one top net alone in
the spine (keep-out, spacing, minimum width); its failure named only the 12
between a top net and a lane, and the router's own check of the final
database reports no marker.

Flat timing over both levels
----------------------------

``make flat-timing-x12`` times both levels' final netlists and parasitics
together, the lanes' own constraints inside and the top's outside, one mode
and corner a session.

====================  ==================  ==================  ==========================
Build                 func SS setup       func FF hold        shift SS setup, FF hold
====================  ==================  ==================  ==========================
cdd6ece               +6.5                +9.7                +293.1, +9.7
2b04a68               -6.4 (TNS -6.4)     +8.7                +311.6, +8.7
244b9c6, 56192cd      +3.9 (TNS 0)        +9.9                +322.8, +9.9
====================  ==================  ==================  ==========================

The miss of 2b04a68 was one endpoint, ``scan_out[8]`` from
``u_tracker.accumulator_q[1][7]``, which the flow read at +0.5 ps. The lane
chains' top segments were stitched from the lane's pin outward and ended on
their flop farthest from the lane; that flop stood 170 um from the port, and
in the functional mode ``scan_out`` shows it within half a period, counted
from the mean clock arrival. d8bdd88 orders each segment from the lane's pin
towards the port (distance to the pin less distance to the port), so that it
ends on its flop nearest the port. The worst ``scan_out`` at SS in the flow's
final timing went from +0.5 ps to +41.1 ps (``scan_out[8]`` again).

The worst flat paths at 244b9c6 are the window's ``window_part`` registers
into lanes 6 and 4 at ``window_sum`` (+3.8 ps in the flow's view), then the
tracker's accumulator to its cross products (+7.6 ps) and the window's
``value_q`` to ``total_q`` (+8.4 ps); ``doc/x12_worst_paths.png`` draws the
20 worst and ``build/santolina_svr_x12/paths.txt`` lists them.

Checks across the levels at 244b9c6
-----------------------------------

=========================  ======  ==============================================================
Check                      Result  Figures
=========================  ======  ==============================================================
floorplan                  PASS    the specification's outline, 12 lanes in their bands and columns
                                   with their pins towards the spine and under hard blockages, 12
                                   SRAMs apart, worst region density 59.5% (limit 60%), pin sides,
                                   lane order, layers (``make check-floorplan-x12`` of commit
                                   9a074e6)
flat clock                 PASS    clk mean arrival 356.0 ps at SS (top 353.4, lanes 357.1),
                                   lane clock pins 201.0 to 221.8 ps, lanes' own insertion
                                   141.0 to 143.9 ps
thresholds                 PASS    231,836 cells, SLVT 23.4% over both levels (lane 21.2%,
                                   top 27.0%), limit 28%
clock gating               \-      24,174 of 34,293 registers gated (70.5%); the tracker's
                                   2,540 registers all on the bare clock
scan shift                 PASS    16 chains, 33,719 flops: chains 0 to 14 of 2,241 to 2,242
                                   (each lane's 1,982 and a top segment of 260 in 0 to 11),
                                   chain 15 of 91 ``reg_clk`` flops
four-state reset           PASS    RTL and netlist
=========================  ======  ==============================================================

Sign-off at 244b9c6
-------------------

Both whole runs with ``--record`` on the build of 244b9c6, the lane's first
(``signoff run signoff/svr_lane_x12.toml -j 5 --record``) and then the top's
(``signoff run signoff/santolina_svr_x12.toml -j 10 --record``, whose last
check ended 2,132 s after its start, with CI running beside it). Excerpt of the top's log::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 426 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: svr_lane_x12
    PASS  power        4 of 4 items passed, 621 s
            note: each svr_lane_x12 counts with the 7.637 mW of its own run
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1595 s
            note: the deck ran on 118 of the die's 589 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1629 s
    PASS  routing      6 of 6 items passed, 2132 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS santolina_svr_x12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the lane's last line::

    SIGNOFF PASS svr_lane_x12: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ==========================================
Figure                     Lane                Top
=========================  ==================  ==========================================
setup at SS, hold at FF    +23.0 ps, +10.4 ps  +3.8 ps, +9.8 ps
power on the workload      7.637 mW            181.95 mW, each lane copy at 7.637 mW
synthesized cells          10,194              45,095
wire length                41,946 um           683,980 um
latency, symbols a cycle   295, 12             295, 12
=========================  ==================  ==========================================

``make ir-sum-x12`` adds the top's static drop at each lane copy's supply pins
to the lane's own worst drop: at most 7.08 mV (1.01%), on VSS of copy 1,
against 3% in all. ``make power-x12`` gives 90.3 mW for the top's own cells
and macros and 91.6 mW for the twelve copies, 182.0 mW or 10.46 pJ a symbol
at 17.4 GBd, 0.5% over the plan's 10.4 pJ.

The sign-off mutants leave three survivors at the top (27 of 30 caught, 2
proved equivalent) and two at the lane (survivor 3 of its functional set and
survivor 90 of its control set). Each now has a hand-made mutant of the same
change against the project's own unit tests, or a reason that none can exist:

==================================================  ==============================================
Survivor                                            Test or reason
==================================================  ==============================================
top 4: bit 0 of ``y_word[6] + (x_word[6] >>> 9)``    None can fail: ``y_last`` adds 2 to that sum,
inverted in the last CORDIC rotation step            and 2 has bit 0 clear, so no carry leaves bit
                                                    0; ``soft_q`` takes ``y_last[12:2]``. The
                                                    change is equivalent by this reasoning, which
                                                    no tool has proved.
top 5: a RAM gate's test enable stuck at 1           ``ram_gate_scan_stuck``, killed by the frame
                                                    buffer unit test at 12 lanes (``make
                                                    frame-buffer-mutants-x12``) and at 6
top 10: flag group 28's write condition inverted     ``flag_group_write_inverted``, killed at 12
                                                    and at 6 lanes by the same test
lane 3: ``valid_at[16]`` dropped from the window     ``phase_lane_enable_bit_dropped``, killed by
angle's stage-3 enable                               ``make lane-counts`` at 12 and 14 lanes
lane 90: the derotator's positive saturation value   ``lane_front_saturation_stuck``, killed by
stuck at all ones                                    ``make lane-front``
==================================================  ==============================================

``make ring-mutants`` kills all 39 of its mutants and ``make
frame-buffer-mutants`` and ``make frame-buffer-mutants-x12`` all 5 of theirs
(runs on the tree of commit ec207a6). The sign-off runs
themselves still count these survivors.

Open
----

* Restitching the top's chains along the clock tree: the tree's stitch
  traces each chain from its port and cannot pass through a lane.
* An own cut that crosses a pin window's edge is left out of the abstract
  (18 of them), since the port's metal stops at that edge. The top's router
  could drop a cut closer than 0.033 um to one; only the deck would see it.
* The outline is proposed for the lock at the derivative's release: die
  302.400 x 189.000 um, core 298.080 x 184.680 um.
