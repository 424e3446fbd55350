Second whole sign-off run
=========================

The second ``signoff run signoff/santolina_svr.toml -j 8 --record`` ran on the
block rebuilt from commit 784d4ec (ports buffered, grid at a quarter of M6 and
M7) with the feed points of commit 12859ff, which give each bump a 16 um pad.
It took 34 minutes 8 seconds and wrote its figures to ``runs/signoff.csv``.
Its verdict was ``SIGNOFF FAIL`` on one check, the static drop on VSS, which
now stands in the pending list. 26 checks passed and the throughput goal
stood open.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.0061 % (at most 3), 28 mV at clkbuf_6_32__f_clk_trunk22537 (224.802, 38.34)
    OPEN  goals        1 of 2 items passed
    SIGNOFF FAIL santolina_svr (not signed off): 26 passed; failed: ir; open: goals

======================================  ===============  ===============
Figure                                  First run        Second run
======================================  ===============  ===============
setup slack at SS, func (ps)            +52.5            +25.5
hold slack at FF (ps)                   +5.7             +7.7
setup slack at SS, shift (ps)           +307.7           +286.1
clock skew, insertion at SS (ps)        46.6, 261.8      52.5, 277.3
port registers off the mean (ps)        20.2             17.7
drop on VDD                             4.73%            1.67%
drop on VSS                             8.93%            4.01%
power on the workload (mW)              125.7            125.2
cells of the routed netlist             138,687          139,431
DRC, router markers                     0, 0             0, 0
failed checks                           5                1
======================================  ===============  ===============

The structure, crossing and port-buffer failures of the first run are gone.
Spreading each bump's current over its pad took the VDD drop under the limit.
VSS still drops 28 mV (4.0%) at the east edge, where the block extends 40 um
past the last VSS bump column. Three ways remain untried:
wider M6 straps over the SRAM and east regions only, where the buses leave
room; a grid origin that puts a VSS column on the east region; and a lower
clock power, which is 17.8 mW of the 125.2.
