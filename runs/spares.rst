Spare cells of release 1.2
==========================

Release 1.2 is the first layout of Santolina-SVR with spare cells. The plan
is in *Santolina-SVR specification*, section *Spare cells*, and
``flow/spares.txt``. The figures below are from the 1.2 layout build (``make
gds views`` on the commits of this release, flow inputs as in 33df56e) and
its whole sign-off run.

Groups
------

``flow/spares.tcl`` placed 112 groups at the floorplan, 85 on the lattice and
27 more for coverage. No group had to be added for a region minimum. The
floorplan report reads::

    spare_groups 112 (lattice 85, coverage 27, regions 0)
    spare_cells 2016
    spare_area_um2 230.2
    spare_radius_um 15.0

The 2,016 cells take 230.2 um2, 0.72% of the core and 1.3% of the routed cell
area (17,499 um2 at sign-off). The 224 spare flops hang on 113 leaf nets of
the ``clk`` tree.

=========  ======  =========================================
Region     Groups  Density after global placement (limit 60%)
=========  ======  =========================================
lane 0     16      59.7%
lane 1     8       58.2%
lane 2     15      54.2%
lane 3     13      59.1%
lane 4     8       58.2%
lane 5     8       59.1%
tracker    10      56.4%
SRAM       13      56.4%
east       8       59.1%
=========  ======  =========================================

The densities count the spares, which are fixed before global placement.

Spare check
-----------

``make check-spares`` on the final DEF passes every item. Its radius lines
are the same for every type, since no spare is used::

    PASS radius inv: 108114 row positions within 15 um of the 112 groups with an unused inv, worst 14.661 um at 2.160 94.635 to spare_g103
    PASS: 112 spare groups of 2016 cells in build/santolina_svr/final.def as planned, every row position within 15.0 um of an unused cell of each type

Every group ties the six D, SI and SE pins of its flops to one tie cell and
the 21 gate inputs to the other, and every output is open.

Slack for a fix
---------------

A fix with one gate needs about 70 ps of setup slack at SS on the path it
cuts. In sign-off's ``func`` timing at SS, 38,362 of the 40,319 setup
endpoints (95.1%) have at least that much. The other 1,957 are served by a
spare flop, which splits the path over two cycles, or by a fix elsewhere in
the cone.

What this does not show
-----------------------

* No ECO has used a spare yet. The wiring rules for a used spare (clock from
  a gated leaf, scan link, ``reg_clk`` fixes) are written in the plan but
  not tried on a layout.
* Each group is the only one within 15 um of some row positions (from 6 to
  1,068 of them, measured by leaving out one group at a time on the placed
  layout). Once an ECO takes the last cell of a type from a group, the next
  fix near it takes that type from a neighbouring group. The spare check
  therefore holds a type that an ECO used to twice the radius.
* The free access points next to a spare's inputs and the antenna ratio of
  an ECO's new wires are not checked.
