Clock trees and routing at full size
====================================

The placed block of commit b0ec320 (setup +13.9 ps at SS, 26.8% SLVT) went
through ``make cts route gds`` in one pass: clock trees, repair at both
corners, global routing on M2 to M7, repair on global routes, antenna repair,
detailed routing, repair on extracted wires and the GDS merge.

Clock trees
-----------

The ``clk`` tree runs from the south pin over two trunk buffers placed by hand
toward the core centre, and the six SRAM clock pins hang on the register tree
next to their input registers, each behind its own buffer. From the clock
report after the tree (``cts_clock.rpt``, placement estimates):

::

    clock clk     slow  19727   271.8   256.4   305.0   48.6
    clock clk     fast  19727   164.9   149.6   195.3   45.7
    ports clk     slow east     110   +24.7   34.5 (u_out.fec_soft[38]$_SDFF_PP0_/CLK)

Insertion delay is 272 ps at SS with 48.6 ps of skew over 19,727 registers.
The port registers on both data edges lie within 24.7 ps of the mean arrival,
inside the 34.5 ps (5% of the period) that the port budgets allow.

Hold repair after the tree added 22,603 buffers. Most of them pad the scan
paths, where each flop's inverted output drives the next flop's scan input
over a short wire, and the SRAM inputs, which need 50 ps of hold. The design
area rose from 19,414 um2 at placement to 22,058 um2 after routing, or 69%
of the core.

Routing
-------

From ``route.rpt``:

::

    global_route_overflow 0
    sram_m6_usage_pct 22.0 (15486 um of guides on 70500 um of tracks)
    antenna_violations 0
    router_violations 0
    final_violations 0
    setup_wns_ps slow -17.1
    setup_tns_ps slow -2485.6
    hold_wns_ps slow 8.5
    hold_wns_ps fast 0.7

Global routing ended with no overflow, and the router's checker found no
violation. Signals take 22% of the M6 tracks over the SRAM region, the only
layer on which buses cross it east to west. With the straps covering a quarter
of M6, about half of M6 remains free there.

Setup missed by 17.1 ps at SS on extracted wires, with 2,486 ps of total
negative slack. It stands open in the pending list until the next round of
repair. The final netlist has 138,687 cells (without fill and taps), of which
26.5% are SLVT, under the limit of 28%. The GDS has no shape on M8, M9 or
their vias.

The clock trees took 3 minutes, routing 4 and the GDS merge half a minute, on 8 threads.
