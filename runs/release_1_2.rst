Release 1.2 against 1.1
=======================

Release 1.2 is a new base of Santolina-SVR. Its RTL carries 1.1's FRAMES of
32 bits and gates the frame tracker's event counters, its layout holds 112
spare groups (``runs/spares.rst``), and its hand-off SPEF is extracted as
sign-off extracts it (``runs/extraction.rst``). The outline, pins, pin
orders, grid and bump map are those of 1.0 and 1.1.

Runs
----

* 1.2: the layout build of ``make gds views`` on the flow inputs of commit
  33df56e, its whole sign-off run with ``--record`` (``SIGNOFF PASS``, 29
  checks pass, figures in ``runs/signoff.csv``), and the project's own checks
  on the same build. An earlier whole run on the same build passed every
  check but ``record``, which still held 1.0's figures.
* 1.1: the sign-off run that recorded its figures (``runs/eco_frames.rst``).
  The hold buffers, the SLVT share and the region densities of 1.1 come from
  a rebuild of its release commit 11703b8 with ``make eco-frames`` from an
  empty build folder, whose final DEF was identical by checksum to the
  release build's.
* Sibling: the 1.2 netlist laid out again with the layout tool's sign-off aim
  at a share of 0.99, as in 1.1, and everything else unchanged. It was not
  signed off. Its flow figures show how far such a small change moves the
  layout, which is taken as the run-to-run noise of this flow.

Before and after
----------------

============================  =====================  =====================  =====================
Figure                        1.1                    1.2                    Sibling (flow only)
============================  =====================  =====================  =====================
Setup, ``func`` at SS         +14.6 ps               +16.4 ps               +14.9 ps
Setup, ``shift`` at SS        +106.5 ps              +308.3 ps
Hold at FF, both modes        +9.1 ps                +5.8 ps                +4.9 ps
Power on the workload         114.37 mW              114.42 mW
Clock tree power              16.5 mW                16.6 mW
IR drop, VDD and VSS          2.31%, 1.92%           2.06%, 1.97%
SLVT share                    20.7%                  19.2%                  19.6%
Core utilization              60.9%                  61.4%
Cells synthesized             98,198                 98,251
Cells routed                  109,575                112,380                113,729
Spare cells                   0                      2,016                  2,016
Hold buffers                  6,422                  7,026                  8,087
Wire length                   526,577 um             513,640 um             524,688 um
clk insertion and skew, SS    280 ps, 36.9 ps        263 ps, 35.8 ps        291 ps, 53.9 ps
Registers, gated              10,639 of 19,850       10,774 of 20,074
                              (53.6%)                (53.7%)
============================  =====================  =====================  =====================

The sibling's setup and hold are the flow's own final timing, which on 1.2
reads within 0.3 ps of sign-off at the worst endpoints. Its insertion and
skew are from the flow's final clock report. The 1.2 registers include the
224 unused spare flops, which have no clock gate. Without them 54.3% are
gated.

Utilization by region, as the density after global placement (limit 60%):

=========  =====  =====
Region     1.1    1.2
=========  =====  =====
lane 0     58.7   59.7
lane 1     58.8   58.2
lane 2     53.0   54.2
lane 3     58.0   59.1
lane 4     58.7   58.2
lane 5     58.6   59.1
tracker    54.0   56.4
SRAM       55.9   56.4
east       58.1   59.1
rest       56.6   57.5
=========  =====  =====

What the spares cost
--------------------

The groups take 230.2 um2, 0.72% of the core, and raise the utilization of
the core from 60.9% to 61.4% with the other changes. They are fixed before
placement, so the regions' densities rise by about one point each where the
lattice puts its groups. The tracker fence is filled 0.03 below the logic
instead of 0.05, so that the lanes beside it stay under 60%, and it rose
most (54.0% to 56.4%). The east region was widened from 6.2 to 7.0 um for its
column of groups, and the west region narrowed from 181.9 to 181.0 um. An
effect of the 224 spare flops on skew or slack could not be separated from
the noise below. Their clock pins load the tree's leaves, whose power rose
from 16.5 to 16.6 mW.

Moves beyond the noise
----------------------

* Setup of ``shift`` at SS rose from +106.5 to +308.3 ps. In 1.1 the worst
  path ran from ``u_regs.status_clear`` into the ECO's new ``frames_high``
  register under the crossing bound of one ``clk`` period, through logic the
  ECO had placed on a routed layout. In 1.2 the same clear reaches the
  counters through the whole flow, and its worst path, into
  ``u_frame.counts[60]``, has 308.3 ps left of that bound.
* Hold at FF fell from +9.1 to +5.8 ps. The worst end is no longer a scan
  chain head but ``stk_data[106]`` into ``g_lane[3].u_lane.u_front.lane_q[22]``,
  whose register is clocked 12 ps after the mean arrival that counts its
  input budget. The flow reads it at +6.9 ps. As in 1.1, repair leaves a few
  ends inside its hold margin of 10 ps. The sibling ends at +4.9 ps on
  another input of the same kind, so the figure lies within the noise of
  this flow.
* Hold buffers rose from 6,422 to 7,026, and wire length fell 2.5%. The
  sibling, with only the aim changed, has 8,087 hold buffers and 524,688 um,
  so neither move is larger than what such a small change gives.
* clk insertion fell 17 ps and the sibling's rose 11 ps against 1.1, with
  18 ps more skew. The tree builder's results spread that far between runs
  of the same netlist.
* The SLVT share fell from 20.7% to 19.2%, inside the sibling's spread.

Correlation with sign-off
-------------------------

On the 1.2 layout, with the new extraction and the aim's share back at 1.0:

==============================================  ===========  ===========  ==========
Figure                                          Flow         Sign-off     Limit
==============================================  ===========  ===========  ==========
SPEF total wire capacitance                     68.370 pF    68.370 pF    3%
worst ``clk`` setup at SS, slow view session    +16.1 ps     +16.4 ps     5 ps
setup WNS, slow                                 +16.1 ps     +16.4 ps     10 ps
mean over sign-off's 100 worst setup ends       -0.3 ps                   10 ps
hold WNS, fast                                  +6.9 ps      +5.8 ps      10 ps
``scan_in[11]`` hold at FF                      +19.1 ps     +18.1 ps
``scan_in[11]`` hold at SS                      +54.9 ps     +55.8 ps
largest difference over the 16 scan inputs      1.2 ps
==============================================  ===========  ===========  ==========

The scan input figures are the ``scan_in_hold_ps`` lines of the flow's final
timing at each corner, against sign-off's ``func`` timing at the same corner.
On 1.1 ``scan_in[11]`` read 9.2 ps apart.

The timing models and the view session's report were also written with the
open timer (OpenSTA in openroad, reading the final DEF and SPEF) on this layout.
Its worst ``clk`` setup at SS was +16.4 ps, equal to sign-off's, against
+16.1 ps in the layout tool's session, and its five worst ends lay within
0.01 ps of sign-off's. Its model writer, however, leaves out
``set_timing_derate`` (input setup and hold constraints 11 to 22 ps lower than
flat timing of the same paths), writes no early clock-to-output arcs (its
late arcs stand 10 to 43 ps above the early ones at FF, so hold at the level
above would read optimistic) and no minimum period. The hand-off models therefore stay with the layout tool, which meets
the 5 ps aim on 1.2. The 10.5 ps that 1.1's view session read below sign-off
came from the layout tool's delays on a path through ``FAx1`` cells, and did
not recur on 1.2, but the tool's delay calculation still differs from
OpenSTA's on those cells.

Releases 1.0 and 1.1
--------------------

Both rebuild from their release commits, b9e5312 and 11703b8. In a clean
clone of 11703b8 with an empty build folder, ``make eco-frames`` rebuilt 1.0
and the ECO through its final database in 262 s, and a second time in 380 s
on a busier machine. Both final DEFs were identical by checksum to those of
the 1.1 release build (1.0 ``a74c689d15399b7363be6c093f323644``, 1.1
``989e313d1830ea08986c89f05bfed08e``).
