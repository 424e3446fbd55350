Speed grade of release 1.5
==========================

Release 1.5 closes the RTL of release 1.4 at 625 ps (1.6 GHz) in the same
outline, and the one layout is signed off at 625 ps and at 689.655 ps. The
survey of 1.4's layout at 625 ps read -39.9 ps of setup at SS with 1,658
failing endpoints (``runs/speed_survey.rst``), and the speed plan took the
flow items first (*Santolina-SVR speed plan of release 1.5*). No RTL item was
needed.

Runs
----

Each run is a whole layout from synthesis to the final database, 8 threads.
WNS and TNS are at SS for setup and FF for hold, in ps, from sign-off's timer
where a sign-off run was made and else from the flow's final timing on the
final extraction. Power is sign-off's on the workload at 1.6 GHz.

=====  ===========================================  ===========  =========  ========  =======  =========
Run    Change                                       setup WNS    TNS        failing   hold     power
=====  ===========================================  ===========  =========  ========  =======  =========
S      release 1.4's layout, timed at 625 ps        -39.9        -27.87 ns  1,658     +9.7     SURVEYP
A      item 1: synthesis and repair at 625 ps       +16.0        0          0         +9.5     99.26 mW
B      A with the DC clock gates barred (item 2)    +15.3 (flow) 0          0         +6.5     97.39 mW
B2     B with the leaves aimed at 48 ps of slew     -17.4 at the tree (flow), not routed
C      B with synthesis at 689.655 ps               +12.0 (flow) 0          0         +9.2     97.54 mW
=====  ===========================================  ===========  =========  ========  =======  =========

Run A. Synthesis at 625 ps gave 104,432 cells against 100,030 and 11.0% SLVT
against 8.1%, and its estimate of WNS fell from -69.0 to -61.4 ps. Placement
read +7.5 ps, the tree +5.1 ps, routing +3.4 ps, and the final timing +15.8 ps
in the flow and +16.0 ps in sign-off's timer (``--only timing``). The same
layout's whole sign-off run at 689.655 ps gave +80.7 ps of setup, +9.5 ps of
hold and 92.61 mW, and every check but ``record`` passed, since its figures
had moved from 1.4's. The expected gain was 40 to 55 ps, and it gained
55.9 ps.

Run B. Repair no longer sizes clock gates up to ``ICGx8DC`` and
``ICGx6p67DC`` (355 of them in A). Setup stayed within 0.5 ps and power fell by
1.87 mW. The hold at FF fell from +9.5 to +6.5 ps. Run H of release 1.4 had
also aimed the tree's leaves at 48 ps of slew, which saved 3.2 mW at 1.45 GHz
and gained setup there. At 625 ps the slower clock edges cost more than the
smaller tree gave: B2 read -17.4 ps at the tree against +3.5 ps for B, so the
leaves keep the libraries' pace. The cause that kept the tree of run H out of
1.4 is found (below), so B's tree could be taken.

Run C. A and B failed the project's floorplan check: synthesis at 625 ps had
put the floorplan at 59.0% of the core against a band of 55 to 58%, and the
worst region at 61.9% after global placement against 60%. Synthesis's own
estimate runs long: 1.4's netlist read -69.0 ps at 689.655 ps in synthesis and
+24.8 ps once routed, so aimed at 625 ps it sized and restructured paths that
repair would have met anyway. C synthesizes at 689.655 ps, which gives the
netlist of release 1.4 cell for cell, and lays it out at 625 ps. Repair took
the SLVT share to 22.7% after placement (18.9% in B) and ended with 2,121
fewer placed cells than B. The floorplan reads 57.4% and the worst region
59.7%, and setup ends 3.3 ps under B's in the flow, with the same power. C is
the release.

The view session
----------------

The layout tool times the inputs of a gate that trace back to the same
registers as switching together, which adds delay and slew that sign-off's
tables do not have. In its session that writes the timing models, where
``scan_en`` is held at 0 and the scan multiplexers pass D, the term appeared on
the full adders of the vectoring CORDIC: 26.06 ps from the table plus 9.25 ps,
times the derate, 37.1 ps against sign-off's 27.4 ps. That took 19.5 ps off
the worst ``clk`` setup of run H's views. The flow's other sessions leave
``scan_en`` free and did not show it. The view session now takes the inputs
one by one (a hook of the layout tool, ``tools/pnr_hooks.tcl``), and on run H
it then read +32.4 ps, sign-off's figure.

Release
-------

RELEASE
