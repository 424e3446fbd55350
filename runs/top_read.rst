Top read of the 1.2 views
=========================

The hand-off views of 1.2 had been written without any tool of a level above
having read them. ``make check-top-read`` now does that in OpenROAD 26Q2, an
open tool and not the layout tool. The runs below read the views of the 1.2
layout (the build of the first release commit, 8698e66, whose final DEF has checksum
``041f679aef02248398ae9dd6dd78e3bd``) as::

   make -o views check-top-read FLOW_BUILD=<1.2 layout build>

Each run took 17 to 21 s. ``-o views`` keeps make from rebuilding the layout
when the build was made from another checkout.

First read: no access to the pins
---------------------------------

The physical session placed the abstract LOCKED at (10.368, 10.800) um in a
253.152 by 166.860 um die, on the placement grid and on the M4 and M5 tracks
of its pins, and put each top pin on the facing die edge. Global routing
reached all 393 nets (4,257 um, no overflow). Detailed routing stopped at
pin access::

   [ERROR DRT-0073] No access point for u_svr/stk_data[126] (santolina_svr).

The abstract writer had grown and merged every shape. 375 of the 393 signal
pins were overlapped or touched by an obstruction on their own layer. 120 of
them lay under an exact copy of themselves (their own wire), and two M4 walls
at x = 0 to 0.084 um along the west edge each covered 57 ``stk_`` pins. All
198 M7 supply straps lay under the closed M7 obstruction as well. Edited
copies of the abstract, routed outside the check, showed what the router
needed:

=========================================================  ==================================
Obstructions taken out of the copy                         Router
=========================================================  ==================================
the six edge walls on M4 and M5                            no access point for ``stk_data[117]``
all that overlap or touch a pin on its layer (219)         no access point for ``stk_data[122]``,
                                                           an obstruction 0.047 um past its end
all within 0.049 um of a pin on its layer (234 of 21,453)  all pins reached, 0 violations
=========================================================  ==================================

Fix
---

``flow/views.tcl`` now writes the abstract with the shapes as drawn within
1 um of the edge and the interior closed. It cuts each signal pin's own wire,
the obstruction that overlaps or touches the pin on its layer, back to 0.05 um
round the pin, and cuts the M7 supply straps out of the closed interior.
Other nets' wires keep their drawn shapes. The log of the views step reads::

   abstract: 376 obstructions cut round 393 signal pin shapes and 198 supply pin shapes

The abstract holds 1,551 rectangles, against 22,044 before. Its size, pins
and layers pass ``make check-views`` as before.

Second read
-----------

With the new abstract (views step of commit f6c3bb5 on the same layout):

============================  =================================  ==============================
Item                          First abstract                     New abstract
============================  =================================  ==============================
pin access                    DRT-0073 on ``stk_data[126]``      every pin reached
signal pins under obstruction 375 of 393                         0
supply straps under           198 of 198                         0
obstruction
router violations             not known                          0
nets joining their two pins   0 of 393                           393 of 393
============================  =================================  ==============================

The timing sessions do not read the abstract, and gave the same figures with
both. Each loaded one corner's cell libraries and the model of that corner,
with the budgets of ``constraints/func.sdc`` counted from the model's noted
mean (248.2 ps at SS, 155.9 ps at FF). Every ``stk_`` and ``fec_`` port had a
finite setup and hold slack at both corners:

======  ==========  ===============  ===============  ===============
Corner  Ports       With drivers     No drivers       ``check-views``
======  ==========  ===============  ===============  ===============
SS      stk setup   126.0 ps         116.34 ps        116.3 ps
SS      fec setup   124.2 ps         141.85 ps        142.4 ps
FF      stk setup   245.4 ps         241.34 ps        241.3 ps
FF      fec setup   256.8 ps         264.69 ps        264.9 ps
FF      stk hold    11.9 ps          17.3 ps
FF      fec hold    36.8 ps          30.0 ps
======  ==========  ===============  ===============  ===============

Without drivers, ``fec_*`` reads 0.50 ps (SS) and 0.21 ps (FF) below ``make
check-views``, because OpenSTA adds the model's output pin capacitance of
0.179 fF to the 4 fF load. Reading the table at 4.179 fF gives 141.85 ps. The
check allows 0.1 ps on ``stk_*`` and 1 ps on ``fec_*``.

With the drivers of ``func.sdc`` at SS, the BUFx4 on ``clk`` adds 8.3 ps
early and 10.2 ps late to the clock path, and its slew of 24 to 26 ps at the
pin moves each arc to a later row (the setup of ``stk_data[29]`` from -5.9 to
-9.4 ps, the clock-to-output of ``fec_soft[79]`` from 500.0 to 507.4 ps). The
BUFx2 on the data adds 2.2 ps. Together that is +9.7 ps on ``stk_*`` and
-18.2 ps on ``fec_*``, inside the 30 ps that ``make check-views`` holds back,
which the check requires. The worst hold at FF starts at ``stk_data[106]``,
as sign-off's does.

The selftest cases fail the check as they must: a slow model without the
setup and hold arcs of ``stk_data[5]`` (``FAIL slow ports constrained: 1
without a setup or hold check: stk_data[5]``), and an abstract with every
signal pin under an obstruction (``FAIL pin access: [ERROR DRT-0073] No
access point for u_svr/clk``).

Not checked
-----------

* The top's wires end at the pins. No DRC deck was run on the top's GDS with
  the block's real shapes, so a top wire in the 0.05 um cut round a pin is
  judged only by the router against the abstract.
* ``reg_clk`` has no port budgets in the top, and the register port, scan
  pins and resets (92 endpoints) stay unconstrained there.
* The top nets have no parasitics in the timing sessions.
* The supply pins are joined by ``global_connect`` and not routed.
