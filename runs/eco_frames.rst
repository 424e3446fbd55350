ECO of release 1.1: FRAMES widened to 32 bits
==============================================

Release 1.1 widens FRAMES to 32 bits (see *Santolina-SVR specification*,
section *Changes in release 1.1*). It is made as an all-layer ECO on the
routed database of release 1.0, since 1.0 has no spare cells. The sources of
1.0 stay as they are and ``make`` still rebuilds the 1.0 database, on which
the ECO script then works. The files named below stand in the release commit
of 1.1, 11703b8; release 1.2 folds the change into the RTL, and they are no
longer on main.

How it is built
---------------

* ``eco/frames_32.patch`` holds the RTL and testbench change. ``make
  frames-src`` applies it to a copy of ``rtl/`` and ``tb/`` in
  ``build/frames/src``. The high half is a register of its own
  (``u_frame.frames_high``, and ``u_regs.u_core.frames_high_snapshot`` on the
  snapshot's gated clock), so every 1.0 register keeps its name and bits.
* ``make frames-synth`` synthesizes the patched RTL (98,198 cells against
  1.0's 97,501). That netlist is only the reference of the equivalence check.
* ``make eco-frames`` runs ``eco/frames_32.tcl`` on 1.0's ``final.odb``. The
  script finds every point of connection from a register and one of its pins,
  makes the new cells as plain commands at the centre of what they join, and
  lets the legalizer place only them, with every 1.0 cell locked. The counter
  flops hang on the ``clk`` leaves of ``FRAMES[15:0]``, the snapshot flops on
  the gated leaves of the low half's snapshot.
* It then routes the changed nets, repairs on extracted wires, fills, checks
  and writes its own database, DEF, netlist, SPEF and scan chain file.
  ``make frames-gds frames-views`` give the GDS, the pictures and the views of
  1.1. The whole ECO stage takes about one minute on eight threads.

The logic follows the low half's next state instead of copying its
increment. The high half steps when the low half is all ones and the next
state of its bit 0 is zero. A clear is the core reset or CLEAR_COUNTS in the
snapshot cycle. The saturation flag keeps its 1.0 next state, cut off while
the low half counts and the high half is not full. Read data bits 31 to 16
are ORed with the held high half when a status read answers with
``reg_addr[3:0]`` at 0, where 1.0 returned zero.

Figures of the change
---------------------

From the ECO's sign-off run that recorded the figures of 1.1 (``frozen`` and
``goals``, see *Release sign-off runs*):

====================  =====  ===================================================
Figure                Value  What it holds
====================  =====  ===================================================
``cells_added``       179    176 made by the script, 3 buffers from repair
``cells_removed``     0
``cells_moved``       0
``cells_resized``     0      1.0 cells are held untouchable during repair
``nets_rerouted``     333    the 274 nets that the change joins, and their
                             neighbours
====================  =====  ===================================================

The 176 cells of the script are 32 ``SDFHx1`` flops, 16 ``AO22`` next-state
selects, 16 ``AO21`` read-data ORs, 15 XOR2, 18 AND2 and 18 NOR2 gates, 23 ORs
of two to five inputs for the all-ones tests and the high-bit prefix, 34
inverters, two NAND2, an XNOR2 and an AND3. Repair sized the XNOR2 up and
added a ``BUFx6f``, which isolates a lane's coefficient register from its new
scan link to ``scan_out[9]``, and two ``BUFx2``.

``[frozen]`` starts from 1.0's ``final.def`` and keeps the ports, pins, pin
order, outline, placement and clock tree. The clock tree lists its 32 new
sinks under ``except``: ``u_frame.frames_high*`` and
``u_regs.u_core.frames_high_snapshot*``. Nothing else differs.

The goals in ``signoff/santolina_svr_frames.toml`` come from the change's own
size:

* ``cells_moved``, ``cells_resized`` and ``cells_removed`` at 0, since the
  change only adds logic and reconnects two groups of D pins and the scan
  links at the chain cuts;
* ``cells_added`` from 176, every cell that the script makes, to 208, which
  allows one repair cell for each of the 32 new flops.

The release commit 11703b8 still states ``cells_added`` as 177 to 209, counted
before the read decode lost a gate. The bounds of 176 to 208 were committed
after it, and the 179 cells of the release build lie within both. The release
run's ``goals`` passed on the first. ``signoff run --only frozen,goals`` on
the same build passed the four goals of the ECO on the second, with
``cells_added`` 179 (176 to 208), and could not judge the goals whose figures
only a whole run measures.

Scan
----

Each group of 16 new flops first joins the chain of the 1.0 flop it sits
beside. That left two chains 16 flops longer than the others, and the floorplan
check failed (``chains 0 to 15 apart from 15 hold 1315 to 1331 flops``). 1.0
cut its 15 ``clk`` chains one after the other from one order along the clock
tree, so the ECO cuts them again from the same order at equal lengths. Only
the links at the cuts change (39 nets), the others keep their hold buffers,
and no chain ends on a synchronizer's first stage. The chains now hold 1,318
flops (0 to 3), 1,317 (4 to 14) and 91 (15).

Two tries failed on the way. The first cut rewired every link, 430 nets, and so
bypassed the 1.0 hold buffers of about 390 scan paths. The second left the
new chain tails and heads on 1.0's untouchable nets, and a tail in lane 5
drove ``scan_out[9]`` through a long wire, -30.5 ps against its output
budget. The nets of the cuts
now join those that repair may buffer.

Runs on the way
---------------

======================================  ===========  ===========  ======================================
ECO stage                               Setup at SS  Hold at FF   Outcome
======================================  ===========  ===========  ======================================
first logic, 17 loads on the low        -83.1 ps     +7.3 ps      the next-state net of bit 0 took
half's next state                                                 149 ps to switch
late net selects two next states        -7.3 ps      +10.0 ps     closed by repair, but repair padded
                                                                  about 100 hold endpoints of 1.0
1.0 nets held untouchable               +11.6 ps     +10.0 ps     1 buffer added; equivalence failed
                                                                  on ``rdata_register[31:16]``
address decoded on ``reg_addr[3:0]``    +12.4 ps     +10.0 ps     equivalent; chains unbalanced
chains cut again                        +12.4 ps     +10.0 ps     all checks pass
======================================  ===========  ===========  ======================================

The slack is the flow's, on its own extraction after the ECO. The causes:

* The first logic stepped each high bit from the low half's next state of bit
  0, whose net then drove 17 gates through a weak ``AO32``. The next state of
  each high bit is now formed beforehand for both cases, kept and stepped, and
  that late net only selects between them in an ``AO22``.
* 1.0's hold repair left hundreds of endpoints at the flow's margin of 10 ps,
  and re-extraction moved some of them a fraction of a picosecond under it.
  Every net of 1.0 that the change does not join is now untouchable during
  repair, as are the 1.0 cells.
* The RTL answers a status read from ``reg_addr[3:0]`` alone, in the state
  that waits for the snapshot. The first script also decoded bits 7 to 4,
  which differs from the RTL when the address changes during an access.
  The equivalence checker and sign-off's equivalence both named the 16 registers.

Before and after
----------------

1.0 is the release run of commit 520bac2, 1.1 the ECO's whole sign-off run that
recorded its figures (both in *Release sign-off runs*). The own checks of 1.1
(compare-slack, clock gating, threshold mix, scan) ran on the same layout,
rebuilt from commit 8ab66a3.

============================  ====================  ====================
Figure                        1.0                   1.1
============================  ====================  ====================
Setup, ``func`` at SS         +14.6 ps              +14.6 ps
Setup, ``shift`` at SS        +229.5 ps             +106.5 ps
Hold at FF, both modes        +9.4 ps               +9.1 ps
Registers                     19,818                19,850
Routed cells                  109,396               109,575
Cell area                     17,292.8 um2          17,318.2 um2
Wire length                   521,803 um            526,577 um
Power on the workload         114.32 mW             114.37 mW
IR drop, VDD and VSS          2.31%, 1.92%          2.31%, 1.92%
SLVT share                    20.7%                 20.7%
Clock gating                  10,623 of 19,818      10,639 of 19,850
                              (53.6%)               (53.6%)
clk insertion and skew at SS  280 ps, 36.7 ps       280 ps, 36.9 ps
Port registers off the mean   17.0 ps               16.9 ps
Scan chains                   1,315 to 1,316, 91    1,317 to 1,318, 91
DRC, router, LVS              0, 0, clean           0, 0, clean
Coverage, lines and branches  97.9%, 96.7%          98.0%, 96.8%
Mutants                       29 of 30, 19 of 20    29 of 30, 19 of 20
============================  ====================  ====================

The worst ``shift`` path is now ``u_regs.status_clear`` into
``u_frame.frames_high``: the clear crosses from ``reg_clk`` under the
crossing bound of one ``clk`` period, which is also timed in the ``shift``
mode, and passes the clear logic and the next-state select of the high half.
Hold at FF is a new chain head, ``scan_in[11]`` into
``g_lane[3].u_lane.u_front.coef_q[74]``. The flow reads it at +18.3 ps, 9.2 ps
above sign-off, because sign-off counts the scan input budget from the
register nearest the mean arrival at FF, and the flow from the one chosen at
SS. ``make compare-slack`` on the ECO passes with that as its largest hold
difference (limit 10 ps), once the flow's hold list reaches 20,000 endpoints.

Tests
-----

* The sign-off bench runs its twelve runs on the patched RTL, on the
  synthesized patched netlist and on the ECO's final netlist (``bench`` and
  ``gatesim``, 24 of 24).
* ``make frames-wrap`` runs ``+test=frames_wrap`` on the patched RTL alone:
  16,779,852 cycles, FRAMES read across the carry into bit 16, MISSING_PILOTS
  stopped at 0xFFFF, and CLEAR_COUNTS clearing all 32 bits. It takes 50 to 85
  s, too long for gate-level simulation.
* ``make frames-counter`` is a unit testbench of ``svr_frame_track`` and
  ``svr_register_core`` on the patched RTL, started near the top: FRAMES stops
  at 0xFFFFFFFF and the others at 0xFFFF, CLEAR_COUNTS clears all 32 bits, and
  a snapshot in the very cycle of the carry into bit 16 holds the count before
  it, in both halves.
* The equivalence checker proves the ECO's netlist equal to the patched RTL (``make
  frames-equiv``, 87 s), scan shift passes through every chain of the ECO's
  netlist, and the four-state reset leaves no control output unknown.
* The selftest sees ``frames-counter`` fail on a counter that wraps, and
  ``frames-wrap`` fail on the 1.0 RTL, whose FRAMES stops at 0xFFFF.

Not checked, or weak:

* No mutant in the logic that shows only past 0xFFFF can be caught by the
  twelve sign-off runs, which end long before it. One mutant of the draw fell
  in the new logic, a bit of the FRAMES increment, and the workload run caught
  it. The other kinds are left to ``frames-wrap`` and ``frames-counter``,
  outside the mutant count.
* The stop at 0xFFFFFFFF is shown by the unit testbench from a forced start,
  not by a proof.

.. image:: eco_frames.png
   :width: 600

The picture shows the new cells highlighted, in a window round them
(``make frames-gds``): the snapshot flops near the north edge, the counter in
the middle band and the read-data logic beside the register port's read
register.
