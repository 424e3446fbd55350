Static IR drop
==============

The second whole sign-off run (commit 12859ff, layout of 784d4ec) failed one
check::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.0061 % (at most 3), 28 mV at clkbuf_6_32__f_clk_trunk22537 (224.802, 38.34)

VDD dropped 1.67% on the same straps, so the grid was not the cause. Each
rail had its own 50 um grid of bumps, VSS half a pitch off VDD in both
directions. That gave VDD 15 bumps and VSS 12, with the last VDD column 15 um
from the east edge of the core and the last VSS column 40 um from it. The east
40 um hold the SRAMs, the last buffers of the clock tree and the output
registers, and the worst VSS point lay there.

Fix
---

The bump map is now a chessboard of 6 by 4 bumps over the die, VDD and VSS
alternating in both directions (``flow/bumps.tcl``), 12 a rail against the 13
that one bump per 2,500 um2 allows. A half turn keeps each rail's map and an
east-west mirror swaps the rails, so both rails reach every edge alike. The
straps stay at a quarter of M6 and M7, since the map alone met the limit and
wider straps had cost setup and the clock window of the east port registers.
The map is what the chip's bump plan must give the slice (see *Santolina-SVR
integration notes*, power). The change to the power plan was reviewed once
(*Design review*, power plan change).

Results
-------

The first column is the second whole run. The second is ``signoff run --only
power,ir`` on the same layout with the chessboard's feed points (1,651 s for
``ir``).

====================  ======================  ======================
Figure                50 um grid per rail     chessboard, same layout
====================  ======================  ======================
bumps VDD, VSS        15, 12                  12, 12
drop on VDD           1.67%                   2.55% at (226.3, 2.4)
drop on VSS           4.01% at (224.8, 38.3)  1.94% at (9.9, 18.4)
workload power        125.2 mW                125.2 mW
====================  ======================  ======================

VDD lost three bumps and now reads worst at the south-east corner, beside the
SRAMs, whose far point is 50 um from a VDD bump and 39 um from a VSS bump.
