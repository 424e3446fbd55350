Santolina-SVR integration notes
===============================

Santolina-SVR is one of eight identical per-wavelength slices of the module
DSP. It sits between the equalizer, whose flops drive the Stokes bus on the
west edge, and the FEC decoder, which takes the output bus on the east edge.
These notes give what the level above needs to place, connect and time it.
The ports, registers and resets are specified in *Santolina-SVR interface*.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/santolina_svr/views/``, and ``make gds`` the merged GDS:

=============================  ==================================================
File                           Content
=============================  ==================================================
``final.gds``                  merged GDS, no shape on M8, M9 or their vias
``santolina_svr.lef``          abstract on the seven-layer technology
``santolina_svr_slow.lib``     timing model at SS, 0.63 V, 100 C
``santolina_svr_fast.lib``     timing model at FF
``santolina_svr.v``            routed netlist
``santolina_svr_slow.spef``    parasitics extracted from the routed layout (also ``_fast``)
``santolina_svr_func.sdc``     constraints of the functional mode
``santolina_svr_shift.sdc``    constraints of scan shift
=============================  ==================================================

Each timing model is written in a session with only its own corner loaded,
from a copy of the functional SDC without the port drivers, because a model
otherwise counts the driving cell of the clock port into every arc. The SRAM
has only a typical view, so every figure that rests on it is an estimate.

Outline and pins
----------------

The die is 232.416 by 145.260 um. Power enters at the bump feed points on the
M7 straps, 50 um apart per rail, VSS half a pitch off VDD. Signals use M2 to M7
only.

The data pins are in lane order along their edges, lane 0 at the south end,
each lane's pins level with its stripe of logic. The equalizer and the FEC
decoder should order their own pins the same way, so that the buses cross to
the neighbours without turning.

==============  =====================================================================
Edge            Order from south to north
==============  =====================================================================
west            for each lane ``k`` from 0 to 5, ``stk_data[28k]`` to
                ``stk_data[28k+27]`` within the lane's stripe; ``stk_valid`` and
                ``stk_sof`` at mid-height, between lanes 2 and 3
east            for each lane ``k``, ``fec_soft[16k]`` to ``fec_soft[16k+15]``, then
                ``fec_bits[2k]`` and ``fec_bits[2k+1]``; ``fec_valid`` and ``fec_sof``
                at mid-height
north           the register port at the middle of the edge
south           ``clk``, ``rst_n`` and the scan pins at the middle of the edge
==============  =====================================================================

The exact pin positions are written by the floorplan into
``build/santolina_svr/pin_order.txt``.

Clocks and resets
-----------------

``clk`` runs at 1.45 GHz and ``reg_clk`` at 100 MHz, asynchronous to each
other. The Stokes bus must arrive within 310 ps of the clock edge (equalizer
flops plus wire), and the FEC decoder gets the output bus 275 ps before the
next edge. Both budgets count from the mean clock arrival at the block's port
registers, which lie within 5% of the period of that mean. Both resets may
be asserted at any time, and both clocks must run while a reset is asserted
and for three cycles after it ends.

Latency is exactly 298 cycles from the Stokes input to the output, at every
input pattern, so the FEC frame alignment can count on it. ``fec_sof`` marks
the first cycle of each output frame.

Scan
----

Scan is full scan in 16 chains. Chains 0 to 14 hold the ``clk`` domain and
chain 15 the ``reg_clk`` domain. The scan flops have only an inverted output,
so a chain of odd length delivers the complement of what was shifted in. The
chain order is written by the flow into ``build/santolina_svr/scan_chains.txt``.
