Power recovery of release 1.4
=============================

Releases 1.2 and 1.3 drew 114.42 mW on the workload at sign-off's power
corner. Release 1.4 draws 90.89 mW, 20.6% less, against a goal of 103.0 mW
and an aim of 97 mW, with the function of 1.3 and every target of the
specification. The plan is *Santolina-SVR power plan of release 1.4*. Three
RTL changes made the saving. The flow items of the plan were judged from the
reports of the builds and none of them was taken.

Runs
----

Every power figure is ``power_mw`` of a sign-off run, the whole run on the
release build and ``--only power`` on the others, each on a full layout made
by the flow from the RTL named.

======  =============================================  ============  =========
Run     RTL and flow                                   Sign-off run  Power, mW
======  =============================================  ============  =========
1.2     release build of 77f40b9                       whole         114.42
C       after a70397a: SRAM gates, field delay in 6    power only    98.46
        banks of 4, window in 5 of 2, unwrapper in 4
        of 2 (a form not committed)
D       8d9ee6e: items 1 to 3                          power only    90.75
F       48a8bb6: ring stages as flops, same netlist    whole, no     90.75
                                                       record
G       a8a56a4: review fixes; the release build       whole,        90.89
                                                       ``--record``
H       a8a56a4 with the tree settings of V3 below     whole         87.72
        (not committed)
======  =============================================  ============  =========

The whole sign-off run of G gave ``SIGNOFF PASS santolina_svr: 28 passed`` in
18 minutes. F's whole run passed every check but the record, whose figures it
moved. D's whole run failed the RTL check, whose reader took the ring's array
of stage registers for a memory written on several clocks (``$mem_v2``), and
was stopped. Commit 48a8bb6 gave each stage a register of its own, with the
same netlist.

A plain ``make signoff`` of the release record commit ce22105 in a clean clone,
with ``build/`` an empty folder, built 1.4 with a final DEF and netlist
identical by checksum to G's, gave ``SIGNOFF PASS`` (28 checks, the record
among them), passed every own check and caught the selftest's 42 failing
cases, in 33 minutes.

Items in the order applied
--------------------------

====  =======================================  =========  ==========================
Item  Change                                   Expected   Measured
====  =======================================  =========  ==========================
1     SRAM clocks behind access gates          8.5 mW     8.57 mW (macro power
                                                          31.41 to 22.83, run C)
2     field delay and window past chain as     6.5 mW     7.38 mW (run C against
      banks that shift in turn                            item 1: sequential 6.33,
                                                          clock tree 1.90, logic
                                                          0.85 more)
3     lane input and derotator stages load     5.0 mW     7.71 mW (run D against C:
      only for valid symbols                              logic 5.40, sequential
                                                          2.72, clock tree 0.40
                                                          more)
PW    review fixes: unwrapper back to its      0 to 0.1   0.14 mW more (run G
      shift register, window's past stages                against D)
      under activity, floorplan
====  =======================================  =========  ==========================

Item 2 saved more than planned because the delay lines' own clock gates stop
with their words, and item 3 because the logic after the derotator, the
fourth-power units among them, holds still as well. The equalizer's data
changes in every cycle of the workload, 36.6% of which carry no valid symbol.
The reviewer's own power run on D split the total as 8.64 mW for the SRAM
gates, 4.86 mW for the field delay, 1.35 mW for the window, 0.19 mW for the
unwrapper, 5.37 mW for the lane fronts, 0.87 mW downstream of them, 1.15 mW
of hold buffers and 0.66 mW of clock tree (design review, *Power plan of
release 1.4*).

Release 1.2 against release 1.4
-------------------------------

1.2 is the whole sign-off run of its release build, 1.4 the whole sign-off
run of G. Kinds are summed from sign-off's instance table with the selection
of ``scripts/power_groups.py`` by a one-off script that is not kept, and they
add up to sign-off's clock, sequential, combinational and macro figures.

========================================  ======================  ======================
Figure                                    1.2                     1.4
========================================  ======================  ======================
power on the workload                     114.42 mW               90.89 mW
flops                                     40.10 mW (20,074)       30.96 mW (20,246)
clock tree                                16.64 mW                15.38 mW
combinational logic                       21.27 mW (78,664)       18.12 mW (80,070)
hold buffers                              2.55 mW (7,026)         1.37 mW (5,523)
other repair cells                        2.45 mW (4,818)         2.21 mW (4,940)
SRAMs, Liberty view                       24.21 mW                15.64 mW
SRAM adder of sign-off                    7.20 mW                 7.20 mW
leakage, within the kinds                 1.08 mW                 1.10 mW
lanes 0 to 5 (each)                       7.31 to 7.36 mW         5.58 to 5.64 mW
window and unwrap                         8.15 mW                 6.30 mW
tracker                                   5.93 mW                 5.88 mW
frame buffer and SRAMs                    25.21 mW                16.66 mW
output stage                              1.21 mW                 1.17 mW
clock tree power, buffers, gates          16.64 mW, 957, 313      15.38 mW, 1,270, 369
clock tree levels (buffers to a flop)     6.67 mean, 6 to 8       7.39 mean, 6 to 9
insertion delay, skew, slew at SS         263 ps, 35.8 ps, 41 ps  273 ps, 34.0 ps, 32 ps
registers on the bare clock               9,300 of 20,074         6,186 of 20,246
registers behind a gate                   53.7%                   69.4%
mean share of cycles a clock stops        25.5%                   41.7%
hold buffers, of which at SRAM inputs     7,026, 289              5,523, 170
cells, synthesized and placed             98,251, 112,380         100,024, 112,895
SLVT share                                19.2%                   20.0%
setup at SS, func and shift               +16.4 ps, +308.3 ps     +24.8 ps, +268.1 ps
hold at FF                                +5.8 ps                 +9.7 ps
IR drop, VDD and VSS                      2.06%, 1.97%            1.64%, 1.55%
utilization at the floorplan              56.65%                  57.37%
glitch power of ``make power-glitch``     +8.82 mW (8.2%)         +7.92 mW (9.5%)
========================================  ======================  ======================

The registers count the 224 spare flops. The clock tree has more buffers
because each gated net of 1.4 has a leaf of its own, and its power is lower
because 41.7% of the register clock edges stop, against 25.5%. By unit, the
field delays' stages stop in 89.4% of the cycles (36.6% in 1.2), the window's
past stages in 74.7% (27.2%), and the lane fronts' 2,742 gated registers in
36.6% (none were gated). ``scripts/gate_efficiency.py`` gives the shares from
sign-off's activity, and ``scripts/clock_tree.py`` the tree's figures.

The hold buffers fell by 1,503, 1,344 of them on functional D pins and 119 at
SRAM inputs. The delay lines have fewer register-to-register links than the
shift registers, six banks of four stages in place of 24 stages in each field
delay and three banks of three in place of ten stages in the window. No hold
margin changed.

Flow items
----------

Items 4 to 6 of the plan were judged after the goal and the aim were reached,
each from copies of the builds above, and none went into the flow.

* Clock tree. In F the register clock pins alone draw 4.13 mW of the tree's
  15.13 mW, which no tree setting changes. 360 of the 379 clock gates had been
  sized up to the DC gates (ICGx8DC, ICGx6p67DC), whose CLK pin loads the
  parent net with 6.2 fF against 2.3 fF, for gated leaves of 12 to 20 fF. Three
  variants were laid out from F's placement and priced by a script that
  reproduces sign-off's power of F to 0.001% with sign-off's activity (not
  kept):

  ===============================  ======  ======  ======  ======
  Figure                           F       V1      V2      V3
  ===============================  ======  ======  ======  ======
  clock buffers, DC gates          1,033,  1,135,  1,033,  1,096,
                                   360     362     360     0
  skew at SS (ps)                  48.8    42.8    48.3    42.6
  setup at SS, hold at FF (ps)     22.3,   18.3,   17.1,   16.7,
                                   9.6     7.9     9.6     9.1
  hold buffers                     5,924   5,798   6,057   5,272
  power, clock tree (mW)           90.75,  90.56,  90.89,  87.92,
                                   15.13   15.10   15.10   12.29
  ===============================  ======  ======  ======  ======

  V1 aims the leaves at 48 ps of slew at SS in place of 32.6 ps, V2 gives every
  clock net the wide rule, and V3 is V1 with the DC gates barred. V1 and V2 gain
  nothing. V3 was built from the RTL of a8a56a4 as a whole layout (run H), and
  its whole sign-off run gave ``SIGNOFF PASS`` (28 checks) at 87.72 mW with a
  clock tree of 11.76 mW, +32.4 ps of setup at SS and +9.4 ps of hold at FF.
  Its own checks did not all pass. ``make check-views`` failed: the layout
  tool's session that writes the timing models read the worst ``clk`` setup at
  SS as 12.9 ps, against sign-off's 32.4 ps (limit 5 ps). In that session the
  full adders of ``u_vector`` take 37.1 ps where sign-off and the flow's own
  final timing take 27.4 ps for the same arc (CI to CON of ``_3288_``) at the
  same input slew and load, and the difference comes and goes with the case
  analysis of ``scan_en``. The cause in the tool was not found, so V3 was not
  taken, and the release keeps the tree settings of 1.2.
* Hold and repair buffers. They fell by their cause as above, and the flow's
  hold margin of 10 ps stays, since it keeps the SRAM inputs' 50 ps at
  sign-off.
* Sizing recovery after routing. A stage on the routed database of F asked
  the layout tool for power recovery at the setup margin of 10 ps, then
  legalized and routed the nets of every changed cell again. The tool's
  recovery changed no cell, with or without its option to spend slack on
  power; its setup repair reported no violation and stopped. OpenROAD's
  recovery on F's final DEF and sign-off's extraction, both corners loaded,
  changed 188 cells (177 flops from SDFHx4 to SDFHx1) for 0.17 mW, and by its
  own estimate ended at 1.5 ps of setup at SS and -2.6 ps of hold at FF, under
  the flow's margin. Neither was taken.

Glitches
--------

Sign-off prices the activity of a run without cell delays. ``make
power-glitch`` on the release build ran the workload on ``final.v`` without
and with the cell and wire delays of TT, and priced both runs in OpenSTA on
the same parasitics. Both runs passed the bench. Over the whole run the timed
activity adds 7.92 mW to 83.32 mW of instance power (9.5%), against 8.82 mW in
1.2, and 7.72 mW (9.3%) from 690 ns on. Pin transitions rise by 17.8%. The
glitches stay where they were, in the lanes' adder trees and carry chains
(1.02 to 1.05 mW a lane), the window (0.82 mW) and the tracker (0.62 mW), and
the clock tree and the SRAMs add nothing::

    WINDOW whole
    report_power, mW              internal             switching     leakage                 total
                        zero   timed    +%    zero   timed    +%        zero    zero   timed    +%
    Sequential        27.290  28.410   4.1   3.522   3.518  -0.1       0.058  30.869  31.986   3.6
    Combinational     10.032  13.879  38.4  11.179  14.146  26.5       0.256  21.467  28.279  31.7
    Clock              6.374   6.371  -0.0   9.000   8.999  -0.0       0.007  15.380  15.377  -0.0
    Macro             14.832  14.829  -0.0   0.000   0.000   0.0       0.773  15.606  15.602  -0.0
    Total             58.526  63.487   8.5  23.699  26.662  12.5       1.094  83.318  91.241   9.5
    glitch power 7.923 mW, 9.5% of the zero-delay total

The figure is reported and is not part of the goal. No item of the plan
changed the adder trees, and which part of the 0.9 mW fall against 1.2 comes
from the cycles without valid data was not traced.

What failed or was not checked
------------------------------

* D's whole sign-off stopped at the RTL check (``$mem_v2``), and the fix came
  in 48a8bb6 (above).
* The first implementation missed the floorplan check's utilization band of
  56 +/- 1% at 57.08%, and its worst region stood at 59.9% against 60% (review
  PW1). The band now reaches 58% for a later base in the frozen outline, and
  the lane stripes and the east region were resized; G has 57.37% and a worst
  region of 59.2%.
* The SRAMs have only a typical view, so their power and the paths through
  them are estimates.
