Power, hold buffers and clock gating
====================================

The second whole sign-off run (commit 12859ff, layout of 784d4ec) measured
125.2 mW on the workload, 3.7 W/mm2 of die against the plan's 2.1. That
figure was broken down by group, and the 29,027 hold buffers of that layout
were traced to where they went and what set their requirement. The order of
the scan chains and the aim of the flow's timing were changed, and the
registers behind a clock gate were counted. The release run gives the
figures after the changes.

Power by group
--------------

``scripts/power_groups.py`` sums sign-off's power table (one row an instance)
by group. It finds the clock tree and the scan_en tree by following the
netlist from their ports through buffers, inverters and clock gates, takes
hold buffers (``hold*``) and other repair cells by name, and sorts the rest by
instance path as the floorplan does. The table holds one internal figure an
instance, so a flop's clock pin cannot be told from its data pins. The
switching of each clock net, flop clock pins included, counts at the clock
buffer that drives it.

======================  ==================  ==================
Group                   784d4ec, mW         release, mW
======================  ==================  ==================
clock tree              17.82 (1,510)       16.44 (1,321)
lanes 0 to 5            42.94 (61,388)      44.43 (62,517)
tracker                 5.86 (15,897)       5.86 (17,008)
window and unwrap       7.91 (6,620)        8.21 (6,859)
frame buffer and SRAMs  26.97 (5,386)       25.25 (4,915)
output stage            1.15 (1,411)        1.20 (1,583)
hold buffers            8.67 (29,027)       2.38 (6,420)
scan_en tree            0.00 (508)          0.00 (505)
other repair cells      5.93 (15,074)       2.49 (5,542)
other                   0.78 (2,616)        0.86 (2,732)
sum of instances        118.02 (139,437)    107.12 (109,402)
sign-off total          125.22              see below
======================  ==================  ==================

Cell counts are in brackets. The six SRAMs take 24.21 mW of the frame buffer
row in both. The sum of the instance rows is 7.2 mW under sign-off's total,
which is the difference between sign-off's macro figure (31.4 mW) and the
SRAM rows. The flops take 40.9 and 40.2 mW of the sums, about a third.

The plan expected 55 to 85 mW at TT, of which 22 mW at clock pins and
14.4 mW in twelve SRAMs at 1.2 mW each. The SRAM's Liberty view gives each of
the six SRAMs about 4.0 mW on the workload, 24.2 mW in all, and the flops and
the clock tree together take 57 mW. The specification's power estimate was
corrected to these figures.

Hold buffers
------------

On the layout of 784d4ec the 29,027 hold buffers took 2,363 um2 and 8.67 mW
(6.9% of the power). Each one was followed forward to the pins it feeds.

=========================================  =======  =======  =====
Endpoint                                   Buffers  um2      mW
=========================================  =======  =======  =====
scan input (SI) of a scan flop only        12,172   981.8    2.949
functional D only                          8,095    656.1    2.640
shared by SI and functional D or logic     5,745    472.8    2.349
functional, ahead of logic                 2,850    237.9    0.628
SRAM input                                 126      11.4     0.086
output port                                28       2.1      0.019
scan enable                                11       0.9      0.000
=========================================  =======  =======  =====

To split the requirement at every SI pin, that layout was timed with sign-off's
FF parasitics and ``constraints/shift.sdc``, which read sign-off's SI slacks
to within 0.44 ps. The means over the links that had hold buffers, in ps,
with the buffers' own delay left out:

===========================================  ==========  ==========
Term                                         Other leaf  Same leaf
===========================================  ==========  ==========
links with hold buffers                      10,086      1,940
capture clock late less launch clock early   25.4        24.6
common path pessimism removed                -15.2       -24.0
skew after that                              10.3        0.6
hold uncertainty                             8.0         8.0
SI hold time                                 6.1         6.2
flow's hold margin                           10.0        10.0
clock to QN at FF                            31.7        31.0
delay still needed for the margin            2.6         -6.2
===========================================  ==========  ==========

Between flops on one leaf buffer the common path credit gives back the whole
derate of the tree, and the clock to QN covers uncertainty, hold time and
margin. Between leaves, the derate below the common point and the tree's skew
remain. The chains had been stitched by location before the tree existed, and
only 41.8% of their links joined two flops on one leaf. Most of the buffers
also came from the timing aim that the flow had set, which read hold and
setup with crosstalk that sign-off does not count (run record *Flow and
sign-off timing correlation*).

Chain order after the clock tree
--------------------------------

``flow/scan_restitch.tcl`` stitches the chains again after the tree is built.
It traces the chains from the database, orders each clock domain along its
tree (nearest subtree first, then nearest flop within a leaf), cuts that order
into the domain's chains at their old lengths, moves a synchronizer's first
stage off a chain's end, connects each SI to the QN net before it, removes
buffers left without a load and writes ``scan_chains.txt`` again. Each chain
keeps its clock, length and ports. Both columns below were run with the same
copies of the clock tree, routing and ECO scripts, on the same placement.

=======================================  ===========  ============
Figure                                   Stitched as  Stitched
                                         placed       along tree
=======================================  ===========  ============
links on one leaf                        41.5%        94.3%
hold buffers in ``final.v``              10,894       6,014
of which on SI paths                     7,580        370
of which on functional D only            2,835        5,127
hold buffer area (um2)                   869.4        485.9
setup WNS at SS after the ECO (ps)       +14.8        +11.1
scan wire, Manhattan (um)                59,996       42,162
=======================================  ===========  ============

The re-stitch removed 95% of the buffers on shift paths and 45% of all hold
buffers, so it went into ``flow/cts.tcl``. Functional D pins took more
buffers of their own, because shared buffers ahead of an SI no longer served
them. The scan-shift check and the equivalence check pass on the re-stitched
netlists. The release layout has 6,420 hold buffers (525 um2, 2.38 mW).

Clock gating
------------

``scripts/clock_gating.py`` follows every register's clock pin back through
buffers and inverters to a clock gate or a port (``make clock-gating``). On
the layout of 784d4ec 9,599 of 19,818 registers (48.4%) sat behind one of 280
gates. The 1,024 valid and slot flags of the frame buffer loaded once in 512
cycles, drew 1.79 mW of flop power, and had no reason to be ungated, so each
group of 16 got a gate of its own (a change after RTL freeze). The frame
buffer's flops then drew 0.80 mW against 2.50 mW.

======================  =========  ======  =======  =====
Group (release)         Registers  Gated   Ungated  Share
======================  =========  ======  =======  =====
lanes 0 to 5, each      2,022      1,164   858      57.6%
tracker                 2,005      0       2,005    0%
window and unwrap       3,263      1,932   1,331    59.2%
frame buffer            1,362      1,216   146      89.3%
output stage            430        312     118      72.6%
other                   626        179     447      28.6%
total                   19,818     10,623  9,195    53.6%
======================  =========  ======  =======  =====

The registers that stay on the bare clock, and why:

=======================================  =======  ==========================================
Unit                                     Ungated  Reason
=======================================  =======  ==========================================
lane fronts (six)                        4,710    rotation loop, which updates every cycle
tracker                                  2,005    rotation loop: lane sums, gain,
                                                  quaternion, matrix and broadcast
phase lane valid pipelines               186      shift every cycle, and are the gates'
                                                  enables
fourth power use flags and output        156      enables, and an output cleared whenever
                                                  it is not in use
rotation soft field                      96       cleared for an invalid symbol, so it
                                                  loads every cycle
window input, prefix and sliding sum     631      the sliding sum takes every cycle
window past chain                        450      lane 0's past total feeds the sliding
                                                  sum, and the first stages load before a
                                                  window is known active
frame buffer counter and selects         146      step every cycle
frame tracker                            254      the frame position steps every cycle;
                                                  the event counters (112 bits) load on
                                                  events and could be gated
unwrap reference and estimates           74       load every cycle
unwrap end-lane delay                    176      an eight-stage delay line that shifts
                                                  every cycle
output registers and valid flags         118      port registers that load every cycle
top valid and pilot delays               72       the valid pipeline itself
register port and synchronizers          121      reg_clk at 100 MHz, synchronizers, and
                                                  copies that load on a handshake
=======================================  =======  ==========================================

Release 1.2 puts the frame tracker's event counters, their stop flags and
FRAMES[31:16] behind one clock gate of their own (*Santolina-SVR
specification*, section *Changes in release 1.2*). The patched RTL of 1.1
and the RTL of 1.2 were synthesized with the same synthesis script and
constraints, and ``python3 scripts/clock_gating.py NETLIST`` was run on both
netlists.

======================  ===============  ===============
Figure                  1.1, patched     1.2
======================  ===============  ===============
registers               19,850           19,850
behind a clock gate     10,639 (53.6%)   10,774 (54.3%)
clock gates             312              313
frame tracker, gated    0 of 270         135 of 270
======================  ===============  ===============

The netlist made for the sign-off of 1.1 is gone, so the 1.1 figures come
from a new synthesis. Release 1.1 (11703b8) was checked out in a separate
work tree, ``eco/frames_32.patch`` was applied with ``patch -p1``, and
``make synth FLOW_BUILD=/var/cache/santolina-svr/rtl/synth11`` was run there.
The 1.2 netlist was made from the 1.2 RTL by
``make synth FLOW_BUILD=/var/cache/santolina-svr/rtl/synth``. The 135 gated
registers are the seven counters (112), their stop flags (7) and
FRAMES[31:16] (16). The power this saves was not measured.

What was not done
-----------------

* The event counters of the frame tracker (112 bits) were left ungated
  until release 1.1, since they draw about 0.2 mW. Release 1.2 gates them
  (above).
* The power rests on the workload run of the testbench without cell delays,
  so glitch power is left out, and the SRAMs' figures come from their
  Liberty view. A later timed run of the workload on the 1.2 layout put the
  glitch power at 8.8 mW (run record *Glitch power on the workload*).
* The hold-buffer classes and the SI hold split were made with one-off
  scripts on the layout of 784d4ec, which are not kept.
