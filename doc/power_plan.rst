Power plan of release 1.4
=========================

Release 1.4 is a new all-layer base with the function of release 1.3, the same
pins, outline, latency and targets, and less power on the workload of the
testbench. Sign-off gives releases 1.2 and 1.3 114.4 mW at its power corner
(TT), 3.4 W/mm2 of die. The goal of 1.4 is at most 103.0 mW, 10% less, and we
aim at 97 mW. This plan was written from the reports of the 1.2 release build
before any change, and each item names the run that measures it. The measured
savings are in the run record *Power recovery of release 1.4*.

Where the power goes
--------------------

All figures come from the whole sign-off run of the 1.2 release build
(``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json`` of that
run). Kinds are selected as ``scripts/power_groups.py`` sorts instances, and
they add up to sign-off's own clock, sequential, combinational and macro
figures.

=========================  ======  ========  =================================
Kind                       Cells   mW        Note
=========================  ======  ========  =================================
flops                      20,074  40.10     spare flops included (0.41 mW)
clock tree                 1,270   16.64     957 buffers 13.89, 313 gates 2.75
combinational logic        78,664  21.27     spare logic and ties included
hold buffers               7,026   2.55
other repair cells         4,818   2.45
scan_en tree               528     0.00
SRAMs, Liberty view        6       24.21     23.39 of it clock energy
SRAM adder of sign-off             7.20      1.2 mW a macro, stays
total                              114.42    leakage 1.08 within the kinds
=========================  ======  ========  =================================

By group, with each group's own flops:

======================  ======  ======  ========
Group                   Cells   mW      Flop mW
======================  ======  ======  ========
lanes 0 to 5            62,060  44.03   26.43
frame buffer and SRAMs  5,431   25.21   0.79
clock tree              1,270   16.64
window and unwrap       6,887   8.15    6.89
tracker                 17,908  5.93    4.19
hold buffers            7,026   2.55
other repair            4,818   2.45
output stage            1,585   1.21    0.92
other                   4,873   1.06    0.88
======================  ======  ======  ========

Three facts decide the plan.

* Each SRAM draws 2.69 pJ of clock energy at every cycle, enabled or not, which
  is 3.9 mW a macro at 1.45 GHz. The six macros are clocked in every cycle,
  although only 63.4% of the workload's cycles carry valid data.
* A flop that is clocked but holds its value draws about 1.8 uW (the spare
  flops, 0.41 mW for 224). Registers on the bare clock average 2.47 uW and
  registers behind a gate 1.59 uW. About two thirds of the flop power is
  clock pins that load every cycle or every valid cycle.
* The lane fronts take 21.3 mW, of which 8.2 mW is logic. They run on the bare
  clock, and ``stk_data`` changes in every cycle, valid or not, so the
  derotator multiplies data that is thrown away in 36.6% of the cycles.

Clock gates on the workload
---------------------------

``scripts/gate_efficiency.py`` reads the duty of each gate's enable from
sign-off's activity and follows each register to its gate. A gate's efficiency
is the share of workload cycles with its enable low. In the table below,
stopped is the mean of that share over all registers of a unit, with zero for
a register on the bare clock.

==================================  =========  ======  =======
Unit                                Registers  Gated   Stopped
==================================  =========  ======  =======
lane fronts                         4,710      0       0%
phase lanes, valid pipelines        186        0       0%
phase lanes, field delay            2,880      2,880   36.6%
phase lanes, fourth power           1,386      1,230   60.4%
phase lanes, CORDIC stages          2,970      2,874   35.0%
tracker                             2,005      0       0%
window, past chain                  1,800      1,350   27.2%
window, other                       1,159      528     16.5%
unwrap, end-lane delay              176        0       0%
unwrap, other                       128        54      15.3%
frame buffer flags                  1,024      1,024   94.9%
frame buffer, other                 338        192     20.8%
output stage                        430        312     26.6%
register port, counters, resets     586        330     55.7%
top-level delays and spare flops    296        0       0%
total                               20,074     10,774  25.5%
==================================  =========  ======  =======

255 of the 313 gates are enabled by the valid pipeline and stop 36.3 to 36.6%
of the cycles, the share without valid data. Gating by valid cannot do more on
this workload. The delay lines shift every word at every valid cycle, so the
field delay and the window's past chain clock 4,680 flops where one word a
cycle would do.

Recovery items
--------------

Each item is applied in this order and measured by the named run. Savings are
at sign-off's power corner on the workload.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Item
     - Expected
     - Cost
     - Measured by
   * - 1. SRAM clocks behind a gate each, open only for a write of a valid
       cycle or a read of an entry whose flag is set
     - 8.5 mW
     - six clock gates; the SRAM clock arrives one gate delay later, so its
       inputs may need more hold buffers; no function change, since skipped
       words are never read
     - layout run with items 1 and 2, power-only sign-off run; the frame
       buffer unit test counts SRAM clock edges
   * - 2. Delay lines as banks that shift in turn: field delay of each phase
       lane (6 banks of 4 at six lanes), window past chain (3 banks of 3).
       The unwrap end-lane delay (0.2 mW) stays a shift register after the
       review (PW3)
     - 6.3 mW (field 4.5, window 1.8)
     - a read multiplexer of 3 to 7 inputs a bit between the banks and the
       output register, a turn register a line, 20 flops more in each field
       delay; a full cycle for the multiplexer; region density of the lanes
     - the same run; the delay ring unit test and its mutants
   * - 3. Lane input register loads only a valid symbol, and the derotator's
       three stages load only for a valid symbol
     - 5 mW (logic 3, flops 2)
     - four clock gates a lane; ``stk_valid`` reaches each lane's input gate
       from the port; the rotation loop keeps its cycles
     - a layout run with items 1 to 3; the lane front unit test against the
       1.3 lane front, and its mutants
   * - 4. Clock tree for power: clusters, buffer sizes and levels at the
       skew that the flow needs, gates high in the tree
     - 1 mW
     - skew and insertion delay; reported before and after
     - clock report of the layout run, power-only sign-off run
   * - 5. Hold and repair buffers removed by their causes
     - 0.5 mW
     - none if the cause is removed; margins stay
     - the layout run's repair counts; compare-slack
   * - 6. Sizing recovery after routing, as a scripted stage: downsize flops
       and cells where setup slack allows, report the Vt mix
     - 1 mW
     - setup slack down to the flow's margin; one more routing round
     - final timing and a power-only sign-off run
   * - 7. Glitch-prone arithmetic, from ``make power-glitch``
     - reported only
     - none unless taken
     - ``make power-glitch`` on the final build

Items 1 to 3 are RTL changes and items 4 to 6 flow changes. Items 1 to 3
together are expected to reach about 94 mW, and items 4 to 6 are the margin
to the aim.

Judged and not taken
--------------------

* The 224 spare flops draw 0.41 mW on the bare clock. Stopping their clocks
  needs a clock gate in each of the 112 groups, or a tied clock, which leaves
  them untimed in sign-off. Either changes the rule by which an ECO uses a spare
  flop, for 0.4% of the power, so the spare plan stays as it is.
* The tracker's 2,005 registers and the lane fronts' coefficient registers load
  every cycle, because they form the rotation loop, which updates at every
  valid cycle and must keep its 20 cycles. Their data does not change without
  valid symbols, so only their clock pins draw power then.
* A lower voltage threshold costs more internal power and leakage, and the
  power corner is TT, where leakage is 1.1 mW, so no Vt swap is planned for
  power alone. The sizing stage reports the mix.
* The SRAM adder of sign-off (1.2 mW a macro) is a fixed figure of the
  specification and stays.
