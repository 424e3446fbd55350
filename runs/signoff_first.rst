First whole sign-off run
========================

The first ``signoff run signoff/santolina_svr.toml -j 8`` ran on the routed
block of commit cd21c94 (RTL of commit 384e83d, flow of commit b0ec320) and
took 29 minutes 51 seconds. Its verdict was ``SIGNOFF FAIL``: 23 checks
passed, five failed and the throughput goal stood open.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 18 unread inputs not listed under [[allow]] ...: reg_wdata[15], ...
    FAIL  crossings    5 of 6 items passed
            fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 18 ports meet logic with no buffer or pad between: reg_addr[5], ...
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.731 % (at most 3), 33.1 mV at clkbuf_0_u_window__02803_ (210.762, 30.51)
            fail drop/VSS: 8.9284 % (at most 3), 62.5 mV at clkbuf_leaf_16_clk_trunk22275 (224.694, 59.4)
    OPEN  goals        1 of 2 items passed
    ERROR record       runs/signoff.csv has no row for santolina_svr

Timing, clocks, routing, DRC, LVS, equivalence with the RTL and with the
synthesized netlist, the gate-level simulation from random and all-ones
starts, coverage (97.8% of lines, 96.4% of branches) and mutants (29 of 30
and 19 of 20) all passed. Setup slack was +52.5 ps at SS and hold slack
+5.7 ps at FF. The flow's own extraction had read -17.1 ps for the same
layout, so its figure is about 70 ps pessimistic against sign-off's.

Diagnosis and fixes
-------------------

* Structure: bits 7 and 15 to 31 of ``reg_wdata`` feed no register, because
  no register field holds them. They are listed under ``[[allow]]`` with that
  reason.
* Crossings: the entry that gave the resets scheme ``other`` in shift matched
  nothing that the reset entry had not already taken, and was removed.
* Electrical: under the layout tool's sign-off aim, ``buffer_ports`` leaves
  out ports whose outside the constraints give. The placement now names both
  directions, which buffers every switching port.
* IR drop: the workload drew 125.7 mW on 0.034 mm2, 3.7 W/mm2, against the
  2.1 W/mm2 of the plan's sheet estimate, so each bump feeds about 15 mA. The
  drop on VSS was 25 to 30 mV even next to a bump, which is the spreading of
  15 mA from a single point into one 0.288 um strap, and rose to 62 mV at the
  east edge, 35 um beyond the last VSS bump column. The grid now covers 40% of
  M6 and M7 instead of a quarter, and each bump feeds every M7 strap of its
  rail under its 16 um pad, at three heights.
* Record: the next whole run is made with ``--record`` and its figures are
  committed in ``runs/signoff.csv``.

Grid at 40%
-----------

The grid with straps over 40% of M6 and M7 (the flow of commit bbdf1ec, run
into ``build/sv3``) routed with no overflow and no DRC marker, but it took
routing from the buses. The flow's setup slack on extracted wires fell from
-55.3 ps (ports buffered, grid at a quarter) to -85.8 ps, and the clock report
after routing failed:

::

    clock report: east clk registers at slow stand 36.3 ps off the mean, over 34.5 (5% of the period)

The straps went back to a quarter of each layer, and the bumps keep their
16 um pads. The drop at that grid is what the next whole run measures.
