Final extraction against sign-off
=================================

The hand-off SPEF and timing models of Santolina-SVR come from the flow's final extraction. On
the release 1.1 layout (``build11/frames``) that extraction read 82.947 pF of wire capacitance,
where sign-off's ``parasitics/SS.spef`` of the same layout (run ``rel11v``,
``santolina_svr-frames``) read 70.530 pF, 17.6% less. The slow view session read the worst
``clk`` setup path at -2.7 ps, where sign-off read +14.6 ps.

Set-ups compared
----------------

==========================  ===========================================  ==========================================
Item                        Flow (``flow/views.tcl``, ``flow/eco.tcl``)  Sign-off (``parasitics/SS.tcl``)
==========================  ===========================================  ==========================================
extractor                   the layout tool's own                        OpenROAD's OpenRCX
database                    ``final.odb`` of the layout tool             ``final.def`` read on the platform's LEFs
rules                       the platform's seven-layer cut               the kit's whole ``rcx_patterns.rules``
process model               not set                                      ``-ext_model_index 0``
via resistance              ``setRC.tcl`` (estimates only)               the kit's values set on each cut layer
reach, context, threshold   tool defaults                                OpenRCX defaults (10 tracks, 5, 0.1 fF)
==========================  ===========================================  ==========================================

Each difference was timed alone in the layout tool on the 1.1 layout. None moves the total:

==================================================  ==========  ===============
Extraction in the layout tool                       Total (pF)  Coupling (pF)
==================================================  ==========  ===============
as the flow (odb, cut rules)                        82.947      12.729
from the DEF on the platform's LEFs                 82.947      12.728
``define_process_corner -ext_model_index 0``        82.947      12.728
DEF, kit's rules, model 0, sign-off's cut values    83.695      12.729
``-cc_model 10 -context_depth 5`` (OpenRCX's)       82.947      12.729
older engines (``set_extraction_version``)          80.296      13.242
sign-off's OpenRCX, for reference                   70.530      28.182
==================================================  ==========  ===============

Running OpenRCX on ``build11/frames/final.def`` with sign-off's settings gave a SPEF equal to
sign-off's byte for byte, apart from its date. The gap therefore lies in the extractor and not
in the set-up.

Per layer
---------

Each net's capacitance in both SPEF files was fitted to its routed length per layer in the DEF, by
least squares over the 119,955 routed nets without a non-default rule (r2 0.98 for both). The
routed lengths equal sign-off's ``wire_length_LAYER_um`` figures.

=====  ===================  =================  ======  ==================
Layer  Flow before (fF/um)  Sign-off (fF/um)   Ratio   Flow after (fF/um)
=====  ===================  =================  ======  ==================
M2     0.1995               0.1711             1.166   0.1711
M3     0.1235               0.0980             1.260   0.0980
M4     0.1589               0.1458             1.090   0.1458
M5     0.1439               0.1220             1.179   0.1220
M6     0.1523               0.1530             0.996   0.1530
M7     0.1318               0.1327             0.993   0.1327
via    0.0041 fF            0.0004 fF
=====  ===================  =================  ======  ==================

The flow also grounded more of it (70.2 against 42.3 pF to ground). Single-layer test cases show
where the two extractors part. A 20 um victim on one layer, alone, between neighbours at the least
pitch, over or under a dense crossing layer, reads the same in both to 0.1%. A victim between a
crossing layer below and one above reads higher in the layout tool, by 1.24, 1.81, 1.22, 1.78 and
1.30 times on M2 to M6. Both tools read the rules' OVER-UNDER tables for it (tripling those
tables tripled both readings), so the two extractors weigh that case differently. Neighbours on
the same layer read 7% lower in the layout tool on M6 and M7. No option of the layout tool's
extractor that was tried (reach, context depth, threshold, exact pricing, engine) changed these
cases.

Fix
---

The final SPEF is now extracted as sign-off extracts it, by OpenRCX in the open tool
(``flow/extraction.tcl``, make rule ``final.spef``): from ``final.def`` on the platform's LEFs,
with the kit's whole rules file, process model 0 and the kit's via resistances. ``flow/eco.tcl``
no longer extracts at its end, and ``flow/views.tcl`` hands off that SPEF for both corners (ASAP7
has one rules set) and reads it before its constraints. The slow view session writes its worst
``clk`` setup into ``views_slow.rpt`` (``clk_setup_slack_ps``), and ``make check-views`` holds the
SPEF total to sign-off's within 3% and that slack within 5 ps, taking sign-off's folder from
``SIGNOFF_OUT``.

Results on the 1.1 layout
-------------------------

The views were made again in ``build/corr/after`` from the 1.1 ``final.odb`` and ``final.def``,
with these commands (a wrapper capped the threads at four)::

    FLOW_BUILD=build/corr/after FLOW_PLATFORM=$BUILD11/santolina_svr/platform \
      openroad -exit -no_init -threads 4 flow/extraction.tcl
    VIEW_CORNER=slow FLOW_BUILD=build/corr/after ... $(PNR) flow/views.tcl
    VIEW_CORNER=fast FLOW_BUILD=build/corr/after ... $(PNR) flow/views.tcl
    python3 scripts/check_views.py build/corr/after --signoff $REL11V/build/signoff/santolina_svr-frames

=============================================  ==============  ==============  ==========
Figure                                         Flow before     Flow after      Sign-off
=============================================  ==============  ==============  ==========
SPEF total capacitance                         82.947 pF       70.530 pF       70.530 pF
difference from sign-off                       +17.6%          +0.0%
worst ``clk`` setup at SS, slow view session   -2.7 ps         +4.1 ps         +14.6 ps
=============================================  ==============  ==============  ==========

The before figures are from ``build11/frames/views`` and its ``views_slow.rpt``, reproduced in
``build/corr/before``. ``check_views.py`` read::

    PASS extraction against sign-off: slow SPEF 70.530 pF on 119978 nets, sign-off's SS.spef 70.530 pF on 119978 nets, +0.0% (limit 3%)
    FAIL clk setup at SS against sign-off: slow view session 4.1 ps, sign-off 14.6 ps, difference -10.5 ps (limit 5)

The clk check still fails, and not for extraction. With sign-off's own SPEF the view session reads
+4.1 ps at ``g_lane[3].u_lane.u_phase.u_vector.g_stage[2].angle_q[15]``, where sign-off reads
35.1 ps. Both tools see the same slews and loads on that path, but the layout tool's timer gives
FAx1 CI to CON 37.1 ps against OpenSTA's 27.5, and OA21x2 56.1 ps against 47.8. The view session
also reads clk without its driving cell, which moves the reconvergence credit (6.9 against
9.8 ps). At sign-off's own worst endpoint the view session reads 19.3 ps against 14.6.

Scan input hold reference per corner
------------------------------------

The flow wrote its final endpoints with both corners loaded, so the helper's reference register for
port budgets was picked once for both. Sign-off picks it at FF alone. ``flow/final_timing.tcl``
now times one corner a session (``FINAL_CORNER=slow`` writes ``final_setup_slow.txt``, ``fast``
writes ``final_hold_fast.txt``), reading the final SPEF ahead of the constraints as sign-off
does, and ``flow/eco.tcl`` no longer writes endpoints. On the 1.1 layout with the new SPEF,
``scripts/compare_slack.py`` against sign-off's four ``sta.tsv`` files read::

    setup: flow WNS 17.9 ps, sign-off WNS 14.6 ps, difference +3.3 ps (limit 10)
    setup: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +5.2 ps, largest +6.1 ps at g_lane[4].u_lane.u_front.product_low_q[0][0][14]$_DFF_P_/D (32.7 against 26.5)
    hold: flow WNS 9.3 ps, sign-off WNS 9.1 ps, difference +0.2 ps (limit 10)
    hold: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +0.0 ps, largest +1.2 ps at g_lane[3].u_lane.u_front.coef_q[74]$_SDFF_PP0_/SI (10.3 against 9.1)

=======================================================  ===========  ==========
Hold at FF of ``scan_in[11]`` into ``coef_q[74]/SI``     Flow         Sign-off
=======================================================  ===========  ==========
before (``build11/frames/final_hold_fast.txt``)          18.3 ps      9.1 ps
after (``build/corr/after/final_hold_fast.txt``)         10.3 ps      9.1 ps
=======================================================  ===========  ==========

Release 1.2
-----------

The make rules ran end to end on the 1.2 layout, with the layout tool's aim
share back at 1.0. ``make check-views`` against its sign-off run read::

    PASS extraction against sign-off: slow SPEF 68.370 pF on 121021 nets, sign-off's SS.spef 68.370 pF on 121021 nets, +0.0% (limit 3%)
    PASS clk setup at SS against sign-off: slow view session 16.1 ps, sign-off 16.4 ps, difference -0.3 ps (limit 5)

and ``make compare-slack`` a mean of -0.3 ps over sign-off's 100 worst setup
ends. The other figures are in ``runs/release_1_2.rst``.

What remains
------------

* The layout tool's delay calculation differs from OpenSTA's on some cells
  (``FAx1`` above). On 1.2 the view session's worst ``clk`` path lies 0.3 ps
  from sign-off's, but a layout whose worst path runs through such cells can
  read up to about 10 ps apart again.
* Repair on extracted wires in ``flow/eco.tcl`` still uses the layout tool's
  extractor, which reads more capacitance than sign-off's, so that repair is
  slightly pessimistic.
* The scripts of the 1.1 comparison were run by hand on the 1.1 layout, as
  listed above.
