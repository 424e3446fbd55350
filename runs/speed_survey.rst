Speed survey of release 1.4 at 625 ps
=====================================

Before any change for the 1.6 GHz grade, we timed the routed layout of
release 1.4 (the layout build of commit a8a56a4, whose sign-off is the 1.4
column of the README) with the core period cut to 625 ps and nothing else
changed. Two timers read it:

* sign-off's, ``signoff run signoff/santolina_svr_1600.toml -D
  flow_build=<1.4 build> --only timing --out <own folder>``, which extracts
  the wires again and times each mode and corner in a session of its own;
* the flow's, ``flow/final_timing.tcl`` at SS on the build's final database
  and final SPEF, with ``CORE_PERIOD_PS=625``.

Results
-------

================================  ===============  ===============
Figure                            sign-off         flow
================================  ===============  ===============
setup WNS at SS, ``func``         -39.9 ps         -40.0 ps
setup TNS at SS, ``func``         -27.87 ns        -29.02 ns
failing endpoints                 1,658 of 40,720  not counted
setup WNS at SS, ``shift``        +204.1 ps        not run
hold WNS at FF, ``func``          +9.7 ps          +9.5 ps (1.4 flow)
================================  ===============  ===============

The same layout read +24.8 ps at 689.655 ps, so its worst path is 664.4 ps
long as sign-off counts it, 39.9 ps over the new period. The shift mode loses
64 ps because the crossings between ``clk`` and ``reg_clk`` are bounded to one
core period, now 625 ps. Hold does not depend on the period.

Endpoints by class, sign-off's figures at SS. A class is named by the
endpoint's unit.

===============================  ==========  ========  =========  =========
Class                            WNS (ps)    failing   TNS (ns)   1.4 at
                                                                  689.655 ps
===============================  ==========  ========  =========  =========
lane CORDIC, vectoring           -39.9       275       -5.08      +24.8
lane front, derotator products   -39.0       457       -7.38      +25.7
lane CORDIC, rotation            -37.9       240       -3.84      +26.7
lane fourth power                -37.2       271       -4.15      +27.4
tracker                          -33.6       375       -7.03      +31.0
window                           -23.7       28        -0.31      +41.0
frame track                      -12.9       8         -0.06      +51.7
unwrap                           -10.7       4         -0.02      +53.9
frame buffer and SRAM pins       +19.8       0         0          +84.4
stream inputs (``stk_``)         +20.4       0         0          +85.1
clock gate enables               +56.8       0         0          +121.5
output stage                     +94.2       0         0          +158.9
FEC outputs (``fec_``)           +153.5      0         0          +218.2
register port                    +183.3      0         0          +248.0
===============================  ==========  ========  =========  =========

The five worst classes lie within 6.3 ps of each other, so no single unit
limits the block. The flow of 1.4 repaired until its estimate passed 689.655
ps with 10 ps to spare and then stopped, so every long stage ended near the
same length.

Worst paths
-----------

* Lane CORDIC, vectoring (``g_lane[2].u_lane.u_phase.u_vector``,
  ``x_first_q[1]`` to ``g_stage[1].y_q[13]``): the stage's conditional
  negation (an XOR) and a 16-bit ripple adder, eleven full adders in series,
  all ``FAx1`` in LVT, 605 ps of data after a clock arrival of 290 ps.
* Lane front (``u_front.coef_q[72]`` to ``product_high_q[2][0][14]``): a
  partial-product row of the derotator's multiplier and its carry chain of
  majority and full-adder cells, 588 ps.
* Lane CORDIC rotation and fourth power: the same kind, an add or subtract
  selected by the previous stage's sign, or a squarer's carry chain.
* Tracker (``cross_q``, ``increment_low_q``, ``increment_high_q``,
  ``correction_q``, ``norm_square_q``, ``matrix_rounded_q``): the multiplies
  and accumulations of the rotation loop, whose 20 cycles the bench checks.
* Window: ``u_window.g_part[*].window_part_q`` into the lanes, across the
  height of the block.

Synthesis had mapped every adder as a ripple chain for a 689.655 ps clock.
A first synthesis of the same RTL for 625 ps (``CORE_PERIOD_PS=625``) gave
104,432 cells against 100,030 and an estimated WNS of -61.4 ps against -69.0
ps, with 11.0% SLVT against 8.1%.

Reports
-------

From ``timing/func/SS/setup.rpt`` of the sign-off survey::

  Startpoint: g_lane[2].u_lane.u_phase.u_vector.x_first_q[1]$_DFF_P_
  Endpoint: g_lane[2].u_lane.u_phase.u_vector.g_stage[1].y_q[13]$_DFF_P_
  ...
      0.2897 ^ g_lane[2].u_lane.u_phase.u_vector.x_first_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4367 ^ g_lane[2].u_lane.u_phase.u_vector._3296_/CON (FAx1_ASAP7_75t_L)
      ...
      0.8949 ^ g_lane[2].u_lane.u_phase.u_vector.g_stage[1].y_q[13]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                        0.8551   data required time
                                       -0.0399   slack (VIOLATED)
