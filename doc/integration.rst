Santolina-SVR integration notes
===============================

Santolina-SVR is one of eight identical per-wavelength slices of the module
DSP. It sits between the equalizer, whose flops drive the Stokes bus on the
west edge, and the FEC decoder, which takes the output bus on the east edge.
These notes give what the level above needs to place, feed, connect and time
it. The ports, the register map and what each reset does are specified in
*Santolina-SVR interface*, the register map under its own heading there. The
register map is that of 1.1. It differs from that of 1.0 in FRAMES alone,
which is 32 bits wide and read whole at 0x10, so software written for 1.0 must
read all 32 bits.

These notes are for release 1.6, a new base laid out in full from RTL that
runs at 1.6 GHz and serves a 1.45 GHz slot as well. Outline, pins, pin
orders, bumps, grid and resets are those of 1.0 to 1.5. The clock trees, the
scan order and the views are those of the 1.6 layout, which holds spare cells
for later metal-only ECOs (see `ECOs`_). What an integrator of 1.5 must redo
is listed under `Changes from 1.5 to 1.6`_.

Unless a section names an earlier release, the figures come from the 1.6
layout build and its two sign-off runs. The build is made by ``make gds
views`` in ``build/santolina_svr`` from the flow inputs of commit 0a9bc8e.
Its sign-off runs are the whole runs of that layout at 625 ps
(``santolina_svr_1600``) and at 689.655 ps (``santolina_svr``) that recorded
the figures of ``runs/signoff.csv`` (``SIGNOFF PASS`` each).

Outline
-------

The die is 232.416 by 145.260 um (33,760.7 um2), with the core 2.16 um inside
it on every side. Signals use M2 to M7 only, and nothing is drawn on M8, M9 or
their vias. The SRAMs stand in two columns of three at the east end of the
core, from x = 185.3 to 221.1 um.

Pin orders
----------

The west and east data pins stand where two files of the team put them,
``constraints/pins_west.txt`` (the equalizer's Stokes bus) and
``constraints/pins_east.txt`` (the FEC decoder's output bus). The floorplan
reads them, the floorplan check holds the placed pins to them, and the views
check holds the abstract to them. Each line gives a pin, its edge, its layer
and its position in um along the edge from the die's lower-left corner, and
the lines follow the neighbour's order from south to north::

   stk_data[0] west M4 2.508

Both buses are in lane order, lane 0 at the south end, each lane's pins level
with its stripe of logic, so the buses reach the neighbours without turning.
The equalizer and the FEC decoder must place their own pins in the same order.

==============  ==================================================================
Edge            Order from south to north
==============  ==================================================================
west            for each lane ``k`` from 0 to 5, ``stk_data[28k]`` to
                ``stk_data[28k+27]``, with ``stk_valid`` and ``stk_sof`` between
                lanes 2 and 3
east            for each lane ``k``, ``fec_soft[16k]`` to ``fec_soft[16k+15]``,
                then ``fec_bits[2k]`` and ``fec_bits[2k+1]``, with ``fec_valid``
                and ``fec_sof`` between lanes 2 and 3
north           the register port at the middle of the edge (M5)
south           ``clk``, ``rst_n``, ``scan_en`` and the scan pins at the middle of
                the edge (M5)
==============  ==================================================================

West and east pins are on M4, on the grid of its tracks (0.012 um plus a
multiple of 0.048 um).

Power
-----

The chip's bump plan must give the slice 24 bumps on a chessboard of 6
columns by 4 rows, VDD and VSS alternating in both directions, 12 a rail.
Column ``i`` (0 to 5) stands at x = 19.368 + 38.736 i um and row ``j`` (0 to
3) at y = 18.157 + 36.315 j um from the die's lower-left corner. A bump is
VDD where ``i + j`` is even and VSS where it is odd, so the south-west bump is
VDD:

==========  ====  ====  ====  =====  =====  =====
y \ x (um)  19.4  58.1  96.8  135.6  174.3  213.0
==========  ====  ====  ====  =====  =====  =====
127.1       VSS   VDD   VSS   VDD    VSS    VDD
90.8        VDD   VSS   VDD   VSS    VDD    VSS
54.5        VSS   VDD   VSS   VDD    VSS    VDD
18.2        VDD   VSS   VDD   VSS    VDD    VSS
==========  ====  ====  ====  =====  =====  =====

Each bump's 16 um pad is on the chip's redistribution layer above M7 and must
connect to the M7 straps of its own rail under it, six or seven of them. The
slice's grid ends on M7, with straps of 0.288 um every 2.304 um for each rail
on M6 and M7. Abutting slices in the same orientation continue the
chessboard.

==============  ============================  ============================
Figure          1.6 GHz                       1.45 GHz
==============  ============================  ============================
workload power  98.9 mW, 141 mA on each rail  92.3 mW, 132 mA on each rail
                at 0.7 V                      at 0.7 V
VDD drop        1.81% (12.7 mV) at (53.9,     1.65% (11.6 mV) at (53.9,
                72.1) um, beside the tracker  72.1) um, beside the tracker
VSS drop        1.67% (11.7 mV) at (53.7,     1.53% (10.7 mV) at (53.7,
                70.7) um, beside the tracker  70.7) um, beside the tracker
==============  ============================  ============================

All are from the two sign-off runs of 1.6. The current is the power divided
by the 0.7 V supply of the IR drop analysis.

The slice's drop is measured from ideal bumps, with 1.2 mW assumed for each
SRAM as the specification requires, and its limit is 3% of the supply. The
slice takes up to 1.81% at this level. The chip's own drop, from its supply
through the package and bumps to the slice's pads, adds to it, so the chip's
IR budget must hold the slice's 1.81% and its own share together. The power rests
on the workload run of the testbench without cell delays, at TT, with the
SRAMs' power from their Liberty view, so it is an estimate.

Clocks
------

``clk`` runs at 1.45 GHz (689.655 ps) and ``reg_clk`` at 100 MHz,
asynchronous to each other. Each has its own tree inside the slice, and the
chip's tree must balance to the insertion delays below, measured from the
clock pin to the registers' clock pins on the routed layout.

===========  ======  ============  ===================  =======  =========
Clock        Corner  From the pin  With a BUFx4 driver  Skew     Registers
===========  ======  ============  ===================  =======  =========
``clk``      SS      263.3 ps      279.8 ps             38.5 ps  20,161
``clk``      FF      164.6 ps      171.9 ps             30.3 ps  20,161
``reg_clk``  SS      55.5 ps       69.6 ps              2.7 ps   91
``reg_clk``  FF      35.6 ps       42.1 ps              2.8 ps   91
===========  ======  ============  ===================  =======  =========

The insertion from the pin is the mean arrival that the timing models give
(``make views``, no driver on the clock pin). The insertion with a driver
comes from the project's clock report on the final SPEF
(``final_clock.rpt``), with the BUFx4 that the constraints put on the pin,
midway between early and late arrival. Skew is the spread of the registers'
arrivals in that report. All are from the 1.6 layout build, the same at both
grades, and the 1.45 GHz sign-off run reads the same mean with the driver at
SS (279.8 ps for ``clk``). The registers of ``clk`` include the 230 spare
flops, which are sinks of its tree, so 19,931 of them hold logic. The SRAMs'
clock pins arrive with the registers around them.

The Stokes bus must arrive within 310 ps of the clock edge (equalizer flops
plus wire), and the FEC decoder gets the output bus 275 ps before the next
edge. Both budgets count from the mean clock arrival at the block's
registers. The port registers must lie within 5% of the period of that mean,
31.3 ps at 1.6 GHz and 34.5 ps at 1.45 GHz. In the 1.6 layout build the
farthest lies 12.4 ps from it at SS, the east port register
``u_out.fec_soft[22]``, and 8.8 ps at FF.

Latency is exactly 298 cycles from the Stokes input to the output, at every
input pattern, so the FEC frame alignment can count on it. ``fec_sof`` marks
the first cycle of each output frame.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and may be
asserted at any time. Each is sampled by a two-flop synchronizer of its own
clock, so it must stay low for at least two cycles of that clock (1.4 ns for
``rst_n``, 20 ns for ``reg_rst_n``), and both clocks must run while a reset
is asserted and for three cycles after it ends. A core reset shorter than a
``reg_clk`` cycle is handled: the core then asks for its settings again.

Scan
----

Scan is full scan in 16 chains of scan flops, which have only an inverted
output, so a bit is inverted at every flop and a chain of odd length delivers
the complement of what was shifted in. ``scan_en`` is high for shift and low
for capture, and must settle within half a shift period of either clock's
edge. In shift mode both clock pins carry the 100 MHz shift clock. The SRAMs
are outside the chains.

========  ===========  ===========  =================================
Chain     Clock        Flops (1.6)  Ports
========  ===========  ===========  =================================
0 to 10   ``clk``      1,329        ``scan_in[k]``, ``scan_out[k]``
11 to 14  ``clk``      1,328        ``scan_in[k]``, ``scan_out[k]``
15        ``reg_clk``  91           ``scan_in[15]``, ``scan_out[15]``
========  ===========  ===========  =================================

The chains are stitched along the clock tree during layout, so their order
follows the layout and is written by the flow into ``scan_chains.txt`` of
the build, one flop a line from ``scan_in``. The ECO stage moves the end of
a chain off a register that has an enable and no reset, which it found none
of in 1.6, and writes the final order into ``final_scan_chains.txt``, which is
the file for test programs. The spare flops are on no chain.

The flow's final timing reads the hold from each scan input at each corner.
In the 1.6 layout build the least is 16.1 ps at FF, from ``scan_in[3]`` into
the chain head ``g_lane[2].u_lane.u_phase.u_vector.g_stage[4].x_q[0]``, and
42.7 ps at SS, from ``scan_in[10]`` into
``g_lane[4].u_lane.u_front.c2_low_q[2]``.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/santolina_svr/views/``, timed and constrained at 1.6 GHz, and, since
1.5, the same set at 1.45 GHz into ``build/santolina_svr/views_1450/``. ``make
check-views`` holds them to the netlist, the die, the pin files and the port
budgets, compares the SPEF and the slow model's timing with the sign-off run
of the same layout, and reads each SDC view in OpenSTA. Each timing model is
written in a session of its own with only its corner loaded, from a copy of
the functional SDC without its ``set_driving_cell`` lines, because a model
otherwise counts the driving cell of the clock port into every arc.

==============================  ============  ======  ===============================================
File                            Target        Corner  Rests on
==============================  ============  ======  ===============================================
``final.gds``                   ``gds``               ``final.def`` merged with the kit's cell GDS.
                                                      The SRAMs are empty cells, since the kit has
                                                      no layout of them. No shape on M8, M9 or
                                                      their vias
``santolina_svr.lef``           ``views``             the seven-layer technology. Pins on M4 (west,
                                                      east) and M5 (north, south), VDD and VSS on
                                                      the M7 straps. Obstructions on M1 to M7 only,
                                                      as drawn within 1 um of the edge and closed
                                                      inside, clear of every pin
``santolina_svr_slow.lib``      ``views``     SS      the final SPEF, the SS cell libraries and the
                                                      SRAM's typical view
``santolina_svr_fast.lib``      ``views``     FF      as the slow model, with the FF libraries
``santolina_svr_slow.spef``     ``views``     SS      the final extraction of ``final.def``, made
                                                      as sign-off makes it
``santolina_svr_fast.spef``     ``views``     FF      the same file, since the kit has one set of
                                                      RC rules
``santolina_svr.v``             ``views``             the final database, without fill and taps
``santolina_svr_func.sdc``      ``views``     SS      ``constraints/func.sdc``, run in the slow
                                                      session with each clock reference resolved
``santolina_svr_shift.sdc``     ``views``     SS      ``constraints/shift.sdc``, as the func view
==============================  ============  ======  ===============================================

The SRAM has only a typical Liberty view, used at both corners with a 10%
derate, so every figure that rests on it is an estimate. Each model says so
in its library comment, names the figures concerned, and gives the mean clock
arrival at the registers, from which the port budgets count. In 1.2 no port
arc passes through an SRAM, and the worst path of ``clk`` does not rest on one
(16.1 ps of slack at SS, against 295.0 ps for the worst through an SRAM). The
model's delay arcs carry no derate, while its setup checks include the 5%
derates of the SDC, so the level above applies its own derates to the arcs.

The SPEF files come from the flow's final extraction, which is made by the
same extractor with the same rules and settings as sign-off's (see the run
record *Final extraction against sign-off*). In 1.1 the flow's own extraction
read about 18% more wire capacitance than sign-off's, and the models were
slightly pessimistic. The check of 1.6 against its sign-off runs reads:

=============================================  ===========  ===========  ==========
Figure                                         Views        Sign-off     Limit
=============================================  ===========  ===========  ==========
wire capacitance of the slow SPEF              76.327 pF    76.327 pF    3%
worst ``clk`` setup at SS, 1.6 GHz views       +15.9 ps     +15.9 ps     5 ps
worst ``clk`` setup at SS, 1.45 GHz views      +80.5 ps     +77.8 ps     5 ps
=============================================  ===========  ===========  ==========

The slow SPEF and sign-off's SS parasitics each cover 125,597 nets, and their
totals differ by +0.0%. The tables below that name 1.2 give the figures of
the 1.2 views, whose checks the 1.6 views pass on the same bars (``make
check-views`` and ``make check-top-read`` on both folders of the 1.6 build).

The SDC views stand alone. They hold plain SDC commands on ports, clocks,
library cells and leaf pins, and no ``source``, environment variable, Tcl
variable or procedure. Each gives what its mode's constraints give once the
clock tree is built, with the same clocks, uncertainty, derates, case
analysis, port drivers and loads, port budgets and exceptions, and keeps the
comments that give the reason for each exception. The clocks are propagated,
and each port budget on ``clk`` or ``reg_clk`` counts from a reference pin.
That pin is the clock pin of the register nearest the clock's mean arrival
at SS with the BUFx4 driver, which sign-off's constraints pick in the same
way. In the 1.2 layout build these registers are
``g_lane[2].u_lane.u_front.product_high_q[0][1][5]$_DFF_P_`` for ``clk``
(mean 263.3 ps) and ``u_regs.rdata_register[29]$_SDFF_PP0_`` for ``reg_clk``
(mean 73.2 ps). On the 1.0 build a one-off run of the reference procedure at
FF put the registers it had picked at SS within 0.3 ps of the FF mean. The
resets count from the clock's edge, as in the constraints. As a one-off
comparison on the 1.0 database, each mode's constraints and its view were read
into slow sessions of the router and written back by its SDC writer, and the
two outputs were the same line for line (1,208 lines for ``func``, 1,207 for
``shift``).

``make check-views`` reads each SDC view in a fresh OpenSTA session
(``sta``), with the kit's Liberty files of one corner, the view netlist and
that corner's SPEF, for both modes at SS and FF. It fails on any error or
warning after the Liberty files are read, on a session that does not run to
its end, and on any line of a view that is not an SDC constraint command on
object queries. The kit's Liberty files give 20 warnings of their own, which
are counted and not held against the views. On the views of 1.2 the sessions
read these worst slacks, next to those of the 1.2 sign-off run:

======  ======  =================  ================  ==================  =================
Mode    Corner  Worst setup slack  Worst hold slack  Sign-off setup      Sign-off hold
======  ======  =================  ================  ==================  =================
func    SS      16.4 ps            19.3 ps           16.4 ps             20.2 ps
func    FF      198.3 ps           9.1 ps            195.0 ps            5.8 ps
shift   SS      339.4 ps           23.1 ps           308.3 ps            20.2 ps
shift   FF      498.6 ps           9.1 ps            486.2 ps            5.8 ps
======  ======  =================  ================  ==================  =================

The sessions time on a SPEF whose total equals sign-off's, and setup of
``func`` at SS agrees. Sign-off's worst hold at FF is an input path, from ``stk_data[106]``
into ``g_lane[3].u_lane.u_front.lane_q[22]$_DFF_P_``, and the view sessions'
worst hold at FF is 3.3 ps higher.

Port budgets in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads each model at zero input slew and at the 4 fF
load of ``fec_*``, counts the budgets from the noted mean arrival, and
requires 30 ps of slack on each, because sign-off counts the input budget
from the late arrival of the register nearest the mean and the output budget
from its early arrival, and drives the ports through buffers. On the try1
layout that cost 28.1 ps on ``stk_*`` and 7.6 ps on ``fec_*`` at SS. The
models of 1.2:

======  =========  ==================  ============  ===================  ============
Corner  Mean clk   Setup on ``stk_*``  Slack, 310    Clock-to-output      Slack, 275
                                       ps budget     on ``fec_*``         ps budget
======  =========  ==================  ============  ===================  ============
SS      248.2 ps   -5.9 ps             116.3 ps      499.5 ps with the    142.4 ps
                                                     5% derate
FF      155.9 ps   -38.6 ps            241.3 ps      284.6 ps with the    264.9 ps
                                                     5% derate
======  =========  ==================  ============  ===================  ============

The worst input is ``stk_data[29]`` and the worst output ``fec_soft[79]`` at
both corners.

``make check-views`` also holds every clock-to-output arc of the FF model
below the same arc of the SS model, early and late, since a model written
with both corners loaded takes the slow clock-to-output and would hide hold
misses at the level above. On the views of the plain ``make signoff`` of
the first release commit, 8698e66, the earliest clock-to-output on ``fec_*`` is 203.9 ps
at FF and 338.7 ps at SS, and no FF arc reaches more than 0.61 of its SS arc.
Setup and hold arcs stand on all 170 ``stk_*`` pins of both models.

Read by the level above
~~~~~~~~~~~~~~~~~~~~~~~

``make check-top-read`` reads the views in OpenROAD, as an integrator's tool
would. A generated top holds one block with every signal port wired to a top
port of the same name. The abstract is placed as a fixed macro on the
placement grid in a die 10.4 um wider and 10.8 um taller on each side, each
top pin is put on the facing die edge on its macro pin's layer, and the 393
signal nets are routed. Each model is then read with one corner's cell
libraries, and the port budgets of *Santolina-SVR constraints* are applied at
the top ports from the mean that the model notes, first without port drivers
and then with the drivers and loads of ``constraints/func.sdc``.

The first abstract of 1.2 failed this read. The abstract writer had grown and
merged every shape, so 375 of the 393 signal pins lay under an obstruction on
their own layer and the router found no access point. The abstract is now
written with the shapes as drawn within 1 um of the edge and the interior
closed. Each signal pin's own wire is cut back to 0.05 um round the pin, the
end-of-line keep-out of M4 and M5, and the M7 supply straps are cut out of the
closed interior, since the chip's redistribution layer lands on them. Other
nets' wires keep their drawn shapes.

With that abstract, on the 1.2 layout (run record *Top read of the 1.2
views*), every pin was reached, the router reported no violation, and all 393
nets joined their two pins. Every ``stk_`` and ``fec_`` port was constrained
at both corners:

======  ===========  ================  ================  ===============
Corner  Ports        With the drivers  No drivers        ``check-views``
======  ===========  ================  ================  ===============
SS      ``stk_*``    126.0 ps setup    116.34 ps setup   116.3 ps
SS      ``fec_*``    124.2 ps setup    141.85 ps setup   142.4 ps
FF      ``stk_*``    245.4 ps setup    241.34 ps setup   241.3 ps
FF      ``fec_*``    256.8 ps setup    264.69 ps setup   264.9 ps
FF      ``stk_*``    11.9 ps hold      17.3 ps hold
FF      ``fec_*``    36.8 ps hold      30.0 ps hold
======  ===========  ================  ================  ===============

Without drivers the read agrees with ``make check-views``, except that
OpenSTA adds the model's output pin capacitance (0.179 fF) to the 4 fF load
of ``fec_*``, which costs 0.5 ps at SS. With the drivers the BUFx4 on ``clk``
delays the clock by about 10 ps at SS, and its slew of 26 ps moves every port
arc to a later row of its table. The budgets still count from the mean that
the model notes at zero slew, so the integrator should expect setup to read
up to 18 ps lower on ``fec_*`` at SS than the model's figure at its table point.
``make check-views`` holds back 30 ps on each budget for this.

Changes from 1.5 to 1.6
-----------------------

Release 1.6 is a new base with all layers new. Its RTL is that of 1.5 with
the window's rule for windows centred before cycle 0 (see *Santolina-SVR
specification*, section *Phase estimator*, *Window*): after a core reset the
first phase estimate is that of cycle 0, where 1.5 could first unwrap
partial windows of the symbols of cycles 1 to M. An integrator of 1.5 must
take these differences into account:

* Pins. Nothing changes at the pins. The abstract has the same 395 pins as
  1.2 to 1.5, with the same names, directions, layers and shapes, and the
  same size, and the pin orders of both data edges are unchanged. The port
  budgets in ps are those of 1.5 at both clocks.
* Clocks. The chip's tree must balance to the insertion of 1.6 in `Clocks`_,
  279.8 ps at SS with the driver where 1.5 had 253 ps, at both grades.
* Power. Sign-off gives 98.9 mW on the workload at 1.6 GHz and 92.3 mW at
  1.45 GHz, at TT, 0.7 V (97.5 and 91.0 mW on 1.5), and the drop figures of
  `Power`_.
* ID. ID reads 0x53560106 as on 1.5, because the register fields and their
  behaviour are the same, so software cannot tell 1.6 from 1.5 by its
  registers. A test program can: the chains hold the same flops as on 1.5
  (1,328 to 1,329 on each ``clk`` chain and 91 on chain 15) in another order,
  so patterns must come from the chain file of the 1.6 build's final database
  (``final_scan_chains.txt``). An at-speed test at 1.6 GHz passes with 15.9 ps
  of setup margin at SS (12.6 ps on 1.5). The package marking carries the
  release.
* Masks. All masks are new. The spare plan is that of 1.5; it gives 115
  groups on the 1.6 layout (112 on 1.5), and a metal-only ECO on 1.6 follows
  the same rules.
* Views. Every view comes from the 1.6 build.

Changes from 1.4 to 1.5
-----------------------

Release 1.5 is a new base with all layers new and the RTL of 1.4 unchanged,
laid out to run at 1.6 GHz (see *Santolina-SVR specification*, section
*Changes in release 1.5*). The same part serves a 1.45 GHz slot as well. An
integrator of 1.4 must take these differences into account:

* Pins. Nothing changes at the pins. The abstract has the same 395 pins as
  1.2 to 1.4, with the same names, directions, layers and shapes, and the
  same size, and the pin orders of both data edges are unchanged. The port
  budgets in ps are those of 1.4 at both clocks.
* Constraints. Each grade has its own SDC views, ``views/`` at 1.6 GHz (625
  ps) and ``views_1450/`` at 1.45 GHz (689.655 ps), each with the timing models
  and parasitics of both corners. The two SDCs differ only in the period of
  ``clk`` in ``func`` and in the bounds of one core period on the reset and
  the clock crossings (625 or 689 ps). A level above that runs the slice at
  1.6 GHz must take the 1.6 GHz files, and ``make check-views`` and ``make
  check-top-read`` pass on both folders.
* Power. Sign-off gives 97.5 mW on the workload at 1.6 GHz and 91.0 mW at
  1.45 GHz, at TT, 0.7 V, which is about 139 mA and 130 mA on the VDD rail and
  the same back on VSS. The static drop at the bumps' feed points is 1.73% on
  VDD and 1.68% on VSS at 1.6 GHz, and 1.63% and 1.53% at 1.45 GHz, with the
  specification's 1.2 mW for each SRAM. At 1.45 GHz the part draws 0.1 mW more
  than 1.4, since repair at 625 ps added cells.
* ID. ID reads 0x53560106 as on 1.4, because the register fields and their
  behaviour are the same, so software cannot tell 1.5 from 1.4 and need not.
  A test program can. The chains hold the same flops as on 1.4 (1,328 to
  1,329 on each ``clk`` chain and 91 on chain 15), but in another order, since
  they are stitched along the 1.5 layout's clock tree, so the unload of any
  pattern generated from 1.4's chain file differs. Its patterns must come from
  the chain file of the 1.5 build's final database (``final_scan_chains.txt``),
  since its ECO stage moved the end of chain 6. An at-speed test at
  1.6 GHz passes on 1.5 only, because 1.4 misses 625 ps by 39.9 ps at SS. The
  package marking carries the grade.
* Masks. All masks are new. The spare groups stand as on 1.4, and a
  metal-only ECO on 1.5 follows the same rules, with the legs of a fix
  counted as the specification's section *Radius* gives for 625 ps.

Changes from 1.3 to 1.4
-----------------------

Release 1.4 is a new base with all layers new. It carries the function of 1.3
and draws less power (see *Santolina-SVR specification*, section *Changes in
release 1.4*). An integrator of 1.3 must take these differences into account:

* Pins. Nothing changes at the pins. The abstract has the same 395 pins as 1.2
  and 1.3, with the same names, directions, layers and shapes, and the same
  size, and the pin orders of both data edges are those of 1.2. The port
  budgets hold as before (``make check-views`` and ``make check-top-read`` on
  the 1.4 views).
* Power. Sign-off gives 90.9 mW on the workload at TT, 0.7 V, against 114.4 mW
  for 1.2 and 1.3, which is about 130 mA on the VDD rail and the same back on
  VSS. The static drop at the bumps' feed points is 1.64% on VDD and 1.55% on
  VSS (2.06% and 1.97% for 1.2), with the specification's 1.2 mW for each
  SRAM. Without valid data the block draws less than before, since the SRAMs,
  the lane inputs and the delay lines stop their clocks.
* ID. ID reads 0x53560106 as on 1.3, because the register fields are the same.
  Software cannot tell 1.4 from 1.3 and need not. A test program can: 1.4 has
  20,022 registers against 19,854, so its ``clk`` scan chains hold 1,328 to
  1,329 flops (1,317 to 1,322 on 1.3), and the chain file of the 1.4 build
  (``scan_chains.txt``) is the one to generate its patterns from. The package
  marking tells the parts apart in the field.
* Masks. All masks are new, so a 1.3 ECO cannot be carried over. The spare
  groups stand as the spare plan sets them, and a metal-only ECO on 1.4
  follows the same rules as on 1.2.
* Views. Every view (GDS, abstract, netlist, SPEF and timing models of each
  corner) comes from the 1.4 build.

Changes from 1.2 to 1.3
-----------------------

Release 1.3 is a metal-only ECO on the silicon of 1.2. It adds REVISION to ID
and STOPPED and PILOT_LOST to FRAME_STATUS (see the interface's register map),
made from 38 spare cells of 1.2 and nothing else. An integrator of 1.2 must
take these differences into account:

* Masks. The base layers, V5, M6, V6 and M7 are those of 1.2. Eight masks
  change: V1, M2, V2, M3, V3, M4, V4 and M5 (``make mask-list`` on the 1.2 and
  1.3 layout builds). M1 does not change, because the pad of every new V1
  via lies within the spare's own pin.
* Register map. ID reads 0x53560106 and FRAME_STATUS gains bits 2 and 3. Every
  other bit, and every other register, reads as in 1.2.
* Software. REVISION is 0x00 on 1.0, 1.1 and 1.2 and 0x01 on 1.3, and each
  later metal-only change raises it. Software must read REVISION before it
  uses STOPPED or PILOT_LOST, since both bits read 0 where they do not exist.
* Scan. The four spare flops that hold the new registers join chain 2, the
  only chain on their clock leaves, which grows from 1,318 to 1,322 flops.
  The other chains keep their lengths and their order. A test program of 1.2
  must be generated again from the chain file of the 1.3 build
  (``build/status/scan_chains.txt``), and its read of ID expects 0x53560106.
* Views. The abstract of 1.3 has the same pins, obstructions and size as 1.2's.
  The netlist, SPEF and timing models are those of the 1.3 build, and its
  ports meet the same budgets (``make check-views`` and ``make
  check-top-read`` on the 1.3 views).

Changes from 1.1 to 1.2
-----------------------

An integrator of 1.1 must take these differences into account:

* The register map and the software view are those of 1.1.
* The scan chains have the lengths of 1.1, but 1.2 is stitched along its own
  clock tree, so the order of the flops differs. Against the chain file of a
  rebuild of 1.1 from its release commit, none of the 16 chain heads and only
  1,957 of the 19,834 links of 1.2 are the same. A test program of 1.1 must be
  generated again from the chain file of the 1.2 layout build
  (``build/santolina_svr/scan_chains.txt``).
* The clock insertion and skew of 1.2 (``clk`` at SS with the driver 263.3 ps
  with 35.8 ps of skew) replaced those of 1.1 (280.2 ps with 37.3 ps), and the
  ``clk`` tree has 224 more sinks, the spare flops.
* 1.2 holds 112 groups of spare cells (see `Spare cells`_), on which later
  fixes can be made as metal-only ECOs.
* The hand-off SPEF and the models rest on sign-off's extraction, so they no
  longer carry the pessimism of 1.1's (-2.7 ps for ``clk`` setup in the slow
  model's session of 1.1, where sign-off read +14.6 ps).
* 1.2 needs a full mask set and takes all of its views, the GDS included,
  from its own build.

ECOs
----

Release 1.2 is laid out in full with spare cells among the logic, so it needs
a full mask set and hand-off views of its own. A later fix can then be made as
a metal-only ECO on 1.2. Such an ECO keeps the base layers of 1.2 and changes
only the via and metal layers from V1 to M7. The outline, the pins and the
power grid stay as they are, and the ECO brings new hand-off views and new
masks for those layers alone.

Release 1.0 was laid out without spare cells, so release 1.1 widened FRAMES as
an all-layer ECO on the routed database of 1.0. It added 179 cells (32 of them
flops) in the free space of 1.0's rows, moved none, routed 333 nets again and
cut the ``clk`` scan chains again at equal lengths (see the run record *ECO of
release 1.1: FRAMES widened to 32 bits*). 1.2 folds that change into its RTL,
and the ECO's make rules are not on the main line. 1.1 rebuilds from its
release commit 11703b8 with ``make eco-frames``. From an empty build folder
that gave final DEFs identical by checksum to those of the 1.1 release build,
in 262 s and 380 s on two tries (see the run record *Release 1.2 against 1.1*,
section *Releases 1.0 and 1.1*).

Spare cells
~~~~~~~~~~~

The spares stand in identical groups of 18 LVT cells on two abutting
rows: two scan flops, two NAND2, two NOR2, an AOI22, an XOR2, four
inverters, two ``BUFx2``, a ``BUFx6f``, two tie-low cells and a tie-high
cell (see *Santolina-SVR specification*, section *Spare cells*). Every input
of a spare is tied low within its group, and every output but those of the
tie cells is open, so an unused spare loads nothing and drives nothing. The
CLK pins of the spare flops are on the ``clk`` tree, so the spare flops are
sinks of that tree, but they are on no scan chain.

The groups are placed so that every row position of the core, outside the
SRAMs and their halos, lies within a Manhattan distance of 15 um of a group
centre. The figures are from the floorplan report of the 1.6 layout build,
and the worst distance from the spare check on its final DEF:

===========================  ==============================================
Figure                       Value
===========================  ==============================================
groups                       115 (85 on the placement lattice, 30 added
                             where a row position was still out of reach)
cells                        2,070, of them 230 flops, 236.4 um2
radius                       15 um, the worst row position at 14.661 um
utilization                  57.3% of the core, spares included
groups per region            16, 8, 15, 13, 8 and 14 in lanes 0 to 5, 10 in
                             the tracker fence, 16 in the SRAM region, 8 in
                             the east region
===========================  ==============================================

An ECO takes a spare by freeing its inputs from the tie net and wiring them
and its output to the logic. It lists the spares it uses, and the spare check
(``make check-spares SPARES_USED=list``) holds the other spares to the plan.

Layers of a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO on 1.2 may change only the drawing layers in the first table
below. Every layer in the second table is a base layer and must stay exactly
as in 1.2. The numbers are those of the ASAP7 kit's KLayout layer properties
(datatype 0, drawing). The last column says whether the GDS of the 1.2 layout
build holds shapes on the layer, from a listing of its layers in KLayout.

======  ===========  =====
Layer   GDS layer    Drawn
======  ===========  =====
V1      21/0         yes
M2      20/0         yes
V2      25/0         yes
M3      30/0         yes
V3      35/0         yes
M4      40/0         yes
V4      45/0         yes
M5      50/0         yes
V5      55/0         yes
M6      60/0         yes
V6      65/0         yes
M7      70/0         yes
======  ===========  =====

=================  ===========  =====
Base layer         GDS layer    Drawn
=================  ===========  =====
well               1/0          yes
fin                2/0          yes
gate               7/0          yes
dummy              8/0          no
gate cut (GCut)    10/0         yes
active             11/0         yes
N select           12/0         yes
P select           13/0         yes
LIG                16/0         yes
LISD               17/0         yes
V0                 18/0         yes
M1                 19/0         yes
SDT                88/0         yes
SLVT               97/0         yes
LVT                98/0         yes
SRAMDRC            99/0         no
SRAMVT             110/0        no
boundary           100/0        yes
=================  ===========  =====

The SRAM layers are empty in the slice because the SRAMs are black boxes in
its GDS. V7 (75), M8 (80), V8 (85), M9 (90) and V9 (95) hold no shape in 1.2
and must stay empty after an ECO. The pin shapes (datatype 251) and labels
(datatype 2) of the block's ports on M4, M5 and M7 stay as they are, since an
ECO moves no pin. The GDS also carries the DEF's placement blockages on 26/0
and its regions on 27/0, two layers that the kit's map does not name. They
are not masks.

``make mask-list`` compares the GDS of an ECO with that of its base, every
layer and datatype as merged geometry, and lists the metal and via masks
whose drawing shapes differ. It fails where a base layer differs, where a
held layer differs, or where a layer outside the kit's table holds shapes.
V0, M1, V7, M8, V8 and M9 are held for every ECO, and the ECO's plan names
the others (``MASK_HELD``). The kit's layer properties mark only datatype 0
as drawing, so pin shapes and labels are compared and reported but order no
mask.

M1 holds only the cells' own shapes and the followpin rails. The router's
lowest layer is M2, and in the GDS of the 1.2 layout build the M1 pad of every
V1 via lies within a cell's M1 or a rail, so no wiring of the block lives on
M1. The pins of every spare have M1 shapes, so an ECO reaches them through V1
from M2. The D, SE and SI pins of the scan flop and the inputs of the XOR also
have M2 shapes inside the cell, which the router may reach through V2. Note
that ``SDFHx1``, ``XOR2x1`` and other cells of the layout (``FAx1``,
``XNOR2x1`` and the ICGs from ``x2`` up) carry M2 and V1 shapes of their own,
and the M1 and M2 rails are joined by V1 vias. An ECO changes these masks, so
it must keep all of these shapes.
