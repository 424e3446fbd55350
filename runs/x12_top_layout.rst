Layout of the twelve-lane top, second pass
==========================================

The second pass takes the top ``santolina_svr_x12`` from the first pass's
floorplan to a routed GDS with the lane's real views: the routed abstract,
both Liberty views at 689.655 ps, its chain file and its GDS. The lane's
Liberty gives the top 150 ps from its registers to the lane's ``window_sum``,
``coef`` and ``unwrapped`` pins, where the stand-in model of the first pass
gave 200 ps on both sides, and the stand-in's worst paths at those pins are
gone with it. The die, the lane columns, the spine and the SRAM band stay as
the first pass placed them.

Every figure below is from ``make x12-place x12-gds x12-views x12-eco`` of
this tree at 8 threads, unless a row names another run. WNS is at SS for
setup and at FF for hold, in ps.

Lane views
----------

The flow reads the lane's views from ``build/svr_lane_x12/views``, a copy of
the lane's hand-off folder. Every M1 to M5 obstruction of the abstract now
stands at least 0.072 um from each signal pin (closest 0.072 um, at
``c2[0]``), so the run-time copy of the first pass, which moved two M4
rectangles away from the first and last pins, is no longer made, and the
router left no marker at the lanes' pin edges.

The lane's GDS reaches up to 0.063 um past its outline on every edge. These
are the kit cells' own shapes in the lane's edge rows (rails, gate cuts and
the P_SUB labels), so the GDS merge allows 0.07 um there.

Sign-off wants a typical view of each block for the TT corner and for power.
The lane's flow now writes one beside the slow and fast views, in a session of
its own with the kit's TT cells.

Floorplan
---------

The rows under the lanes are kept, so that the core reads as its
298.080 x 184.680 um and the utilization as sign-off counts it. The tap step
cuts them, and the floorplan joins them again after the power grid, whose
rails would else cross the lanes. Hard blockages over each lane column and
the halo on its pin side keep cells out, and no tap stands under a lane. The
first SRAM column now backs onto the east lanes' edge across 0.864 um instead
of a 2.16 um halo (neither edge has pins), which widens the strip east of the
stacks from 3.280 to 4.576 um, so that a spare group fits there.

The tracker and window were floorplanned by stage, as their registers are
named: the group sums and coefficient registers of group g in a slice of band
g, the tracker's core in a fence about mid-height sized at 55% fill, and the
window's per-lane registers in a strip beside their lane's pins. Logic whose
loads all lie in one region joined it. The placer keeps every other cell out
of a region, clock buffers included, and the tries below show what that cost.

=====  ============================================================  ========  ======  =======  ========
Try    Regions                                                       placed    tree    routed   final
=====  ============================================================  ========  ======  =======  ========
B      first pass: tracker fenced over the full height, 60% across  +8.3      +0.8    \-       +10.1
T1     core 34.9 x 123.7 um at mid-height, groups 0 and 5 in        -470.5    \-      \-       \-
       slices, strips of every per-lane register of the window
T2     core 60% across, strips of ``window_part``, ``rest`` and      +1.6      \-      \-       \-
       the unwrapper's lane outputs
T3     T2 with ``change`` and ``prefix`` in the strips too           -88.6     \-      \-       \-
T4     T2 with the core 70% across (40.3 x 106.9 um)                 +1.8      \-      \-       \-
R2     T4 with the rows, spares and scan order below                 +6.9      -34.8   -69.6    \-
R3     B's fence with the rows, spares and scan order                -106.6    \-      \-       \-
R5     R3 with the frame tracker fenced at the foot of the spine     +1.2      -33.3   -5.9     +3.2
R6     R2 with the frame tracker fenced as in R5                     -23.1     -59.7   -112.8   -101.8
=====  ============================================================  ========  ======  =======  ========

B is the first pass's floorplan with the real views and nothing else changed.
In R6 the frame region overlapped group 0's slice, which the floorplan now
prevents.
Placed is after setup repair, the tree and routed columns are the flow's
estimates after their repairs, and final is the flow's timing on the final
extraction. T1 to T4 were placed only.

With the core at mid-height the spine's middle bands hold the core and the
strips across their whole width. The window's cross-lane sums (``value_q`` to
``total_q``), the unwrapper and the clock buffers then find rows only in the
outer bands, and the tree of R2 ran 13 levels deep, with top registers clocked
80 ps apart on one path. No slice or strip try came within 30 ps of the
full-height fence after the tree, so the layout keeps B's fence (``core_fence
{0.6 1.0}``, no strips), with every group inside it.

R3 showed a path that the lane's budgets do not foresee: the frame tracker
takes its pilot signs from lane 0's ``soft_field[7]`` and ``soft_field[15]``
and counts in the same cycle (``u_frame.counts``), while the lane's constraints
give ``soft_field`` 150 ps of top wire and setup into a top register. With
the frame tracker placed in the band above the SRAMs, 300 um from lane 0, the
path read -106.6 ps. R5 fences the frame tracker (179 um2) in the spine below
the tracker, beside lane 0's pins, and that path left the worst 100.

R5 is the layout. It reproduces by checksum of ``final.def`` from an empty
build folder (``make X12_BUILD=build/x12_trial ...``, 2 min 32 s).

Scan
----

Chains 0 to 11 now run from ``scan_in[k]`` into lane k's ``scan_in`` as the RTL
connects them, through the lane's 1,982 flops, and from the lane's
``scan_out`` through 260 top flops beside it to ``scan_out[k]``. The lanes'
inputs are then those of the RTL, and sign-off's ``equiv`` item ``macros``
passes. The 15 clk chains hold 2,241 to 2,242 flops (0.04% off their mean of
2,241.9), and chain 15 holds the 91 flops of ``reg_clk``. The chain-end move of
the ECO stage now also looks at the lane chains' top segments (none needed a
move). The stitch along the tree is still not made, since it traces each
chain from its port and cannot pass through a lane.

Spares
------

The group and radius of release 1.2 (15 um at 689.655 ps) are placed by the
main line's ``flow/spares.tcl`` from ``flow/x12/spares.txt``: 95 groups of 18
cells (195.3 um2), 45 in the spine, 27 in the SRAM band and 18 in the band
above it. ``make x12-check-spares`` passes every item, with the worst row
position 14.985 um from a group.

Results
-------

=========================  =====================================
Figure                     R5
=========================  =====================================
top cells                  45,107 synthesized, 86,215 routed
                           (1,710 spare), fill and taps aside
utilization                62.1% (lanes at Liberty area, floorplan)
placed setup               +1.2 ps, TNS 0, SLVT 26.5%
after the tree             -33.3 ps (TNS -1.19 ns) at SS
global route               0 overflow, -24.6 ps after repair
routed                     -5.9 ps, 0 router violations
after the ECO              +0.2 ps at SS, hold +10.5 ps at FF
final timing               +3.2 ps setup at SS, +10.2 ps hold at FF
M6 over the lane columns   11.7% west, 26.1% east
M7 over the lane columns   0.1% west, 3.6% east
M6, M7 over the SRAMs      14.6%, 4.9%
=========================  =====================================

Stage times of the clean build: synthesis 9 s, floorplan 2 s, placement 18 s,
tree 15 s, routing 26 s, ECO 20 s, GDS 9 s, extraction 28 s, views 5 s and
4 s, final timing 1 s each.
