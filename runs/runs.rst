Runs
====

One row a run that decided something, in the order they were made. WNS, TNS
and hold are at SS for setup and FF for hold, in ps, from the flow's own
reports (estimated wires at placement, extracted wires after routing). Area is
the cell area from synthesis or the design area from the layout tool. The
records of the runs that changed the design are linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 8 9 7 7 6 10 15

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 12 lanes
     - before 26f0af7
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 32,376
     - sizing.rst
   * - revised word lengths, 6 lanes
     - 384e83d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16,477
     - sizing.rst
   * - first placement, no repair
     - 26f0af7
     - placement
     - -156.5
     - -71,994
     - \-
     - \-
     - \-
     - \-
     - placement.rst
   * - shorter stages, repair without SLVT
     - 384e83d
     - placement
     - -189.3
     - -175,223
     - \-
     - \-
     - \-
     - 17,292
     - placement.rst
   * - repair with SLVT, then recovery
     - b0ec320
     - placement
     - +13.9
     - 0
     - \-
     - \-
     - \-
     - 19,414
     - placement.rst
   * - clock trees and two-corner repair
     - b0ec320
     - clock tree
     - -39.2
     - -18,817
     - -32.2
     - \-
     - \-
     - \-
     - routing.rst
   * - routing on M2 to M7
     - b0ec320
     - detailed route
     - -17.1
     - -2,486
     - +0.7
     - 0
     - 0
     - 22,058
     - routing.rst
   * - ports buffered
     - b397a19
     - detailed route
     - -55.3
     - -53,738
     - +1.2
     - 0
     - 0
     - \-
     - signoff_first.rst
   * - grid at 40% of M6 and M7
     - bbdf1ec
     - detailed route
     - -85.8
     - -68,914
     - +0.7
     - 0
     - 0
     - \-
     - signoff_first.rst
   * - second whole sign-off
     - 12859ff
     - sign-off
     - +25.5
     - 0
     - +7.7
     - 0
     - 0
     - 19,771
     - signoff_second.rst
   * - timing aim for tables alone, share 1 (``build/try1``)
     - before a6b8134
     - ECO
     - +2.2
     - 0
     - +10.0
     - 0
     - 0
     - 19,852
     - correlation.rst
   * - share 0.99, setup margin 10 ps (``build/try3``)
     - 134abf8
     - ECO
     - +12.6
     - 0
     - +10.0
     - 0
     - 0
     - 19,883
     - correlation.rst
   * - chains stitched along the tree (``build/try4``)
     - 1ed73a6
     - ECO
     - +17.5
     - 0
     - +10.1
     - 0
     - 0
     - 19,459
     - power.rst
   * - frame buffer flags gated, first release build
     - b8c958a
     - ECO
     - +13.4
     - 0
     - +10.0
     - 0
     - 0
     - 19,483
     - signoff_release.rst
   * - release build, chain tails mended
     - 520bac2
     - ECO
     - +12.4
     - 0
     - +10.0
     - 0
     - 0
     - 19,540
     - signoff_release.rst
   * - release whole sign-off
     - 520bac2
     - sign-off
     - +14.6
     - 0
     - +9.4
     - 0
     - 0
     - 17,293
     - signoff_release.rst
   * - 1.1 ECO, first logic on the low half's next state
     - before 5d34704
     - ECO 1.1
     - -83.1
     - -812.5
     - +7.3
     - 0
     - 0
     - \-
     - eco_frames.rst
   * - 1.1 ECO, kept and stepped next states, 1.0 held
     - 5d34704
     - ECO 1.1
     - +11.6
     - 0
     - +10.0
     - 0
     - 0
     - \-
     - eco_frames.rst
   * - 1.1 ECO, scan chains cut again
     - 8ab66a3
     - ECO 1.1
     - +12.4
     - 0
     - +10.0
     - 0
     - 0
     - 19,566
     - eco_frames.rst
   * - 1.1 ECO whole sign-off
     - 8ab66a3
     - sign-off
     - +14.6
     - 0
     - +9.1
     - 0
     - 0
     - 17,318
     - eco_frames.rst
   * - 1.2 layout build
     - 33df56e
     - final
     - +16.1
     - 0
     - +6.9
     - 0
     - 0
     - 17,499
     - release_1_2.rst
   * - 1.2 with the sign-off aim share at 0.99
     - 1.2 with the aim share at 0.99, not committed
     - final
     - +14.9
     - 0
     - +4.9
     - 0
     - 0
     - \-
     - release_1_2.rst
   * - 1.2 release, abstract written again, plain make signoff
     - 77f40b9
     - final
     - +16.1
     - 0
     - +6.9
     - 0
     - 0
     - 17,499
     - top_read.rst
   * - 1.3 ECO, first plan, ID bit 8 from two address bits
     - not committed
     - ECO
     - +16.1
     - 0
     - +7.3
     - \-
     - 0
     - 17,499
     - eco_status.rst
   * - 1.3 ECO, reviewed plan
     - e4653f0
     - ECO
     - +16.0
     - 0
     - +6.6
     - 2
     - 0
     - 17,499
     - eco_status.rst
   * - 1.4, SRAM gates and first delay banks
     - after a70397a
     - final, power
     - +17.4
     - 0
     - +9.3
     - 0
     - 0
     - 20,381
     - power_recovery.rst
   * - 1.4, items 1 to 3
     - 8d9ee6e
     - final, power
     - +19.2
     - 0
     - +9.4
     - 0
     - 0
     - 19,856
     - power_recovery.rst
   * - 1.4, ring stages as flops
     - 48a8bb6
     - sign-off
     - +19.2
     - 0
     - +9.4
     - 0
     - 0
     - 19,856
     - power_recovery.rst
   * - 1.4, review fixes (release build)
     - a8a56a4
     - sign-off
     - +24.6
     - 0
     - +9.7
     - 0
     - 0
     - 19,916
     - power_recovery.rst
   * - 1.4 with V3's clock tree settings, not taken
     - a8a56a4 and two settings
     - sign-off
     - +32.4
     - 0
     - +9.4
     - 0
     - 0
     - 19,728
     - power_recovery.rst
   * - 1.4's layout timed at 625 ps (survey)
     - ce22105
     - sign-off
     - -39.9
     - -27,874
     - +9.7
     - 0
     - 0
     - 19,916
     - speed_survey.rst

   * - A, synthesis and repair at 625 ps
     - e05c15e
     - sign-off
     - +16.0
     - 0
     - +9.5
     - 0
     - 0
     - 20,563
     - speed_grade.rst

   * - B, A without DC clock gates
     - 0e42e00
     - final timing
     - +15.3
     - 0
     - +6.5
     - 0
     - 0
     - 20,427
     - speed_grade.rst

   * - B2, B with the leaves aimed at 48 ps
     - 0e42e00 and one setting
     - clock tree
     - -17.4
     - \-
     - \-
     - \-
     - \-
     - \-
     - speed_grade.rst

   * - C, B with synthesis at 689.655 ps
     - ec3672a
     - final timing
     - +12.0
     - 0
     - +9.2
     - 0
     - 0
     - 20,228
     - speed_grade.rst

   * - E, C with SLVT recovery and chain 6's end moved before routing, not taken
     - 7fe57af and one change
     - final timing
     - +1.2
     - 0
     - +8.6
     - 0
     - 0
     - \-
     - speed_grade.rst

   * - D, 1.5 release build
     - e85bac9
     - sign-off
     - +12.6
     - 0
     - +9.2
     - 0
     - 0
     - 20,228
     - speed_grade.rst

   * - twelve-lane derivative, lane
     - 244b9c6
     - final timing
     - +22.1
     - 0
     - +10.4
     - 0
     - 0
     - 1,863
     - x12_first_pass.rst

   * - twelve-lane derivative, top, scan segments ending at their farthest flop
     - 2b04a68
     - final timing
     - +0.4
     - 0
     - +9.0
     - 0
     - 0
     - \-
     - x12_first_pass.rst

   * - twelve-lane derivative, top, segments towards their port, abstract with pockets and cuts
     - 244b9c6
     - final timing
     - +3.8
     - 0
     - +9.9
     - 0
     - 0
     - 46,836
     - x12_first_pass.rst

   * - main line, window mended, first layout (lane 2 region 60.1%)
     - ae9fdf2
     - final timing
     - +11.6
     - 0
     - +9.1
     - 0
     - 0
     - \-
     - release_1_6.rst

   * - main line, release 1.6, middle stripes split evenly, tracker fence 2 points under
     - 47f4795
     - final timing
     - +5.8
     - 0
     - +9.3
     - 0
     - 0
     - 17,883
     - release_1_6.rst

   * - main line, release 1.6, array bits named as sign-off's RTL reader names them
     - 0a9bc8e
     - final timing
     - +15.9
     - 0
     - +9.5
     - 0
     - 0
     - 18,168
     - release_1_6.rst

   * - twelve-lane derivative, top, window mended, default repair price
     - ae9fdf2
     - final timing
     - -13.9
     - -1,030.5
     - +5.9
     - 0
     - 0
     - \-
     - release_1_6.rst

   * - twelve-lane derivative, top, repairs at 10% of area for 1% of period
     - 6b592c6
     - final timing
     - +19.2
     - 0
     - +9.1
     - 0
     - 0
     - 11,041
     - release_1_6.rst
