Speed plan of release 1.5
=========================

Release 1.5 is a 1.6 GHz grade of santolina_svr: the function of release 1.4
cycle for cycle, in the same outline and pins, with one layout signed off at
625 ps and at 689.655 ps. The survey of 1.4's routed layout at 625 ps
(``runs/speed_survey.rst``) reads -39.9 ps and 1,658 failing endpoints in
sign-off's timer. This plan takes each class of that survey, gives its cause
and fix, and says what each fix should gain and cost and which run measures
it. Every target of the specification stays as it is, with only the period
changed, and no multicycle or false path is added for speed.

Classes and causes
------------------

==============================  ========  =======  ==========================================
Class                           WNS (ps)  failing  cause
==============================  ========  =======  ==========================================
lane CORDIC, vectoring          -39.9     275      conditional negation and a 16-bit ripple
                                                   adder in one stage, ``FAx1`` in LVT
lane front, products            -39.0     457      a partial-product row and its carry chain
lane CORDIC, rotation           -37.9     240      add or subtract chosen by the last sign
lane fourth power               -37.2     271      squarer carry chains
tracker                         -33.6     375      multiply and accumulate of the loop
window                          -23.7     28       window sums into the lanes, across the
                                                   height of the block
frame track, unwrap             -12.9     12       counters and compares
==============================  ========  =======  ==========================================

The classes lie within 6.3 ps of each other, and none has a path that is long
by construction: every long stage ended near 664 ps because 1.4's synthesis
mapped its adders as ripple chains for 689.655 ps and its repair stopped once
the estimate passed 689.655 ps with 10 ps to spare. The first items therefore
work on the whole block through the flow, and the RTL items are kept for a
class that stays behind.

Items
-----

Each item is measured by a whole layout from synthesis to the final database
and by sign-off's timer on it, at 625 ps. Power is sign-off's on the workload
at 1.6 GHz.

1. **Synthesis and repair at 625 ps.** The flow takes its period from
   ``CORE_PERIOD_PS`` (625 ps), so synthesis maps the adders for the shorter
   cycle and every repair aims at 625 ps plus its 10 ps margin. A first
   synthesis gave 104,432 cells against 100,030 (+4.4%) and 11.0% SLVT against
   8.1%. Expected gain 40 to 55 ps, which would meet 625 ps with 5 to 15 ps.
   Cost: about 3% more cell area (61.9% to about 64% utilization, within the
   frozen outline), a few points of SLVT within the 28% limit, and about 3 mW
   more at 1.6 GHz for the larger cells. Hold and the cycle bookkeeping are
   unchanged. Run A.
2. **Clock tree without DC gates.** 360 of 1.4's 379 clock gates were sized
   up to the ``ICGx*DC`` cells, whose clock pin loads the parent net with
   6.2 fF against 2.3 fF. Run H of release 1.4 built the tree with them barred
   and gained 7.6 ps of setup and 3.2 mW at 1.45 GHz, but the layout tool's
   session that writes the timing models read its worst setup 19.5 ps under
   sign-off's, which ``make check-views`` refuses. The item is taken only once
   that cause is found and the view session agrees with sign-off within
   5 ps. Expected gain 5 to 8 ps and 3 mW. Run B.
3. **Vt and sizing within 28% SLVT.** The flow's repair already swaps to SLVT
   by slack, and its recovery returns unused SLVT cells to LVT. It stays as it
   is, and ``make vt-mix`` holds the share. No run of its own.
4. **ECO on the routed database.** The existing stage (``flow/eco.tcl``)
   repairs on extracted wires after routing and refills. It serves for the
   last violations as before. No run of its own.

Held in reserve, for a class that items 1 and 2 leave under 10 ps of setup at
sign-off:

5. **Vectoring and rotation steps: both sums, then the sign.** Each step
   now negates one operand by the sign of ``y`` and then adds. It forms the
   sum and the difference side by side and lets the sign select one, so the
   sign leaves the head of the carry chain. Expected 20 to 30 ps on the two
   CORDIC classes. Cost: a second adder a step, about 1,500 cells over six
   lanes, no register and no cycle, and ``make equiv-release`` still proves the
   unit equal to 1.4's.
6. **Lane front: one more stage in the derotator's products.** The product
   gets a register between its partial-product rows and its final sum. Every
   later cycle then moves by one, so the frame buffer's delay gives up a cycle
   to keep the latency at 298, and the derotator lies inside the rotation
   loop, so the tracker must give up a cycle to keep the loop at 20. Expected
   30 ps on that class. Cost: about 2,000 flops over six lanes (about 1 mW at
   1.6 GHz), changes in three units, and the lane and tracker compared with
   1.4's by unit tests.
7. **Tracker: the loop's 20 cycles spread anew.** The multiply of the cross
   term and the increment are split at the register where the accumulator's
   sum now waits a cycle. Expected 15 ps. Cost: the loop's cycle count must
   stay 20, which the bench's assertion checks, and a unit test of the tracker
   against 1.4's.
8. **Floorplan along the data flow.** The window's sums reach the lanes across
   the height of the block. The window's fence moves to the middle of the lane
   stripes. Expected 10 ps on the window class only, which is not among the
   five worst.

Items not planned:

* Useful skew. The worst launch and capture registers of each class sit
  behind different clock gates of the same unit, and the flow offers no
  useful-skew step that keeps the port budgets, which count from the mean
  arrival.
* A multicycle path or a slower clock on any unit. The function changes
  every cycle.

Order and bookkeeping
---------------------

Items 1 and 2 change no RTL, so ``make equiv-release`` proves every unit equal
to release 1.4's and the locked bench passes unchanged. An RTL item moves
registers: the bench passes unchanged (latency 298 cycles, loop 20 cycles),
and a unit test compares the changed unit with 1.4's cycle by cycle at 6 to 14
lanes, with hand-made mutants, all killed. Each item's gain is read at
placement and after routing against the run before it, and the whole layout
is then signed off under both grades.

Outcome
-------

Measured results are in ``runs/speed_grade.rst``. Item 1 gained 56 ps and met
625 ps with 16 ps at sign-off, but its synthesis at 625 ps put the floorplan at
59.0% against the floorplan check's band of 55 to 58%. Synthesis therefore
stays at 689.655 ps, which gives 1.4's netlist, and only the layout aims at
625 ps. Its repair then left 28.4% SLVT, so the ECO stage gives cells with 60
ps of slack back to LVT until 27.5% remain. Item 2 was taken without the
slower leaves of release 1.4's run H, which cost 21 ps at 625 ps. The reserve
items were not needed: the release meets 625 ps with 12.6 ps at sign-off.
