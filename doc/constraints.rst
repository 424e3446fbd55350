Santolina-SVR constraints
=========================

Santolina-SVR has two asynchronous clocks, ``clk`` for the data path and
``reg_clk`` for the register port. It is timed in two modes, the functional
mode ``func`` and the scan shift mode ``shift``, each with its own SDC file
(``constraints/func.sdc`` and ``constraints/shift.sdc``). A flow may copy the
SDC into its own folder before reading it, so each file stands alone and
sources no shared file. Both files have the same sections in the same order.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.

The block has two speed grades in the same files. The core period of ``func``
comes from the environment variable ``CORE_PERIOD_PS``. Both files stop with
an error when it is not set. Each grade's sign-off configuration sets it,
689.655 ps for 1.45 GHz and 625 ps for 1.6 GHz. Every bound of one
core period below takes that period's whole picoseconds, 689 or 625 ps.
Nothing else differs between the grades. The layout flow closes at 625 ps, and
the hand-off carries a resolved copy of each file for each grade (``views/``
and ``views_1450/`` of the build), with plain numbers in place of the
variable.

Clocks
------

===========  ===========  =====================  =========  ====================
Clock        Port         ``func``               ``shift``  Uncertainty
===========  ===========  =====================  =========  ====================
``clk``      ``clk``      689.655 ps (1.45 GHz)  10 ns      21 ps setup, 8 hold
                          or 625 ps (1.6 GHz)
``reg_clk``  ``reg_clk``  10 ns                  10 ns      21 ps setup, 8 hold
===========  ===========  =====================  =========  ====================

The two clocks stay asynchronous in both modes. Both clock ports are driven
by ``BUFx4_ASAP7_75t_L``.

Every cell and net delay is derated by 5%, early and late. The SRAM
``fakeram7_256x32`` has only a typical view, which sign-off uses at every
corner, so its delays take 10% instead. Timing checks are not derated.

Port budgets
------------

A budget is the time spent outside the block, counted from the mean arrival of
the clock at the block's registers. The SDC sources ``/opt/signoff/sdc.tcl``
and gives every port delay against ``at_mean_arrival``. Before the clock tree
this is the clock edge itself. Once ``clock_tree_built`` is 1, the procedure adds
as reference pin the register whose arrival is nearest the mean at every
corner. The flow must therefore read the SDC again after the tree is built and
before timing repair.

======================================================  =======  =========  =========  ======  ====
Ports                                                   Clock    ``func``   ``shift``  Driver  Load
======================================================  =======  =========  =========  ======  ====
``stk_valid``, ``stk_sof``, ``stk_data``                clk      310 ps     5000 ps    BUFx2
``fec_valid``, ``fec_sof``, ``fec_soft``, ``fec_bits``  clk      275 ps     5000 ps            4
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    reg_clk  5000 ps    5000 ps    BUFx2
``reg_ack``, ``reg_err``, ``reg_rdata``                 reg_clk  5000 ps    5000 ps            10
``scan_en``, ``scan_in[14:0]``                          clk      344.83 ps  5000 ps    BUFx2
``scan_out[14:0]``                                      clk      344.83 ps  5000 ps            10
``scan_in[15]``                                         reg_clk  5000 ps    5000 ps    BUFx2
``scan_out[15]``                                        reg_clk  5000 ps    5000 ps            10
``rst_n``                                               clk      344.83 ps  5000 ps    BUFx2
``reg_rst_n``                                           reg_clk  5000 ps    5000 ps    BUFx2
======================================================  =======  =========  =========  ======  ====

The figures are maximum delays. Every minimum delay is 0. The drivers are the
LVT cells (``BUFx2_ASAP7_75t_L``) and the loads are in fF.

* The Stokes inputs spend 310 ps in the equalizer's flops and the wire to the
  block. With 21 ps of uncertainty this leaves about 359 ps for the input
  register right behind each pin.
* The outputs spend 275 ps in the adjacent FEC decoder's input and a short
  wire, which leaves about 394 ps for the clock-to-output delay of the output
  register and the wire to the pin.
* The register port gets half of its 10 ns period in each direction.
* Every other port gets half the period of its clock, and so does every data
  port in ``shift``. Chains 0 to 14 shift on ``clk`` and chain 15 on
  ``reg_clk``, so the scan ports take the clock of their chain.

The scan ports are timed in both modes. ``scan_out`` is tied low in the RTL and
driven by the last flop of its chain after stitching.

Modes
-----

``func`` holds ``scan_en`` at 0 by case analysis and ``shift`` holds it at 1.
For the flow, ``func.sdc`` leaves ``scan_en`` free when the environment
variable ``SCAN_EN_FREE`` is 1. Hold repair then sees the shift paths as well
as the functional ones, and ``scan_en`` is timed against ``clk`` (into the
``reg_clk`` chain under the crossing bound below).

Note that OpenSTA passes no clock through an ICG cell whose ``SE`` is held
at 1, so in a plain timing session of ``shift`` the registers behind clock
gates look unclocked. Sign-off times them.

SRAM hold
---------

The Liberty view of ``fakeram7_256x32`` asks for 50 ps of hold at every input.
The view is typical only and serves every corner, so the requirement stays at
50 ps at the fast corner, where the flops in front of the SRAM are quickest.
The SDC adds nothing for it beyond the clock's 8 ps of hold uncertainty. The
flow must load the SRAM's view for each corner of hold repair, so that repair
at the fast corner sees the 50 ps, and must repair with a hold margin that
covers the difference between its parasitics and those extracted at sign-off.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and reach only their
synchronizers, ``u_core_reset`` and ``u_reg_reset``. Each has an input delay
of half the period of its synchronizer's clock, so that every input is
constrained. This delay counts from the clock edge and not from the mean
arrival, because the bound below ignores clock latency and a reference pin
would add the latency of the tree back into the path.

The path from each reset port is bounded with ``set_max_delay
-ignore_clock_latency`` to one period of the synchronizer's clock, input delay
included. That is 689 ps (625 ps at 1.6 GHz) for ``rst_n`` in ``func`` and 10 ns
otherwise. Hold
from the reset ports is not checked, because each synchronizer samples its
reset at any time.

Clock crossings
---------------

Settings and status cross between ``clk`` and ``reg_clk`` through four-phase
handshakes (see *Santolina-SVR interface*). Every level (``req``, ``ack``,
``need_settings``, ``status_req`` and ``status_ack``) passes a two-flop
``svr_sync2``. The holding register and the status snapshots are read on the
other side only while a synchronized level says that they are stable.

Every path between the two clocks is bounded with ``set_max_delay
-ignore_clock_latency`` of 689 ps (625 ps at 1.6 GHz) in each direction, one
core period rounded down. A held word therefore arrives well before the level that releases it has
passed two synchronizer stages. Hold is not checked between the clocks
(``set_false_path -hold``), because the handshake keeps the data stable for
several cycles of either clock. The bound stays the same in ``shift``. No
clock groups and no full false paths are used, since either would remove
the bound.

Exceptions
----------

===========================================  =====  ===============================================
Exception                                    Modes  Reason
===========================================  =====  ===============================================
``set_case_analysis 0`` on ``scan_en``       func   functional mode
``set_case_analysis 1`` on ``scan_en``       shift  scan shift
``set_max_delay`` between the clocks         both   handshake crossings between asynchronous clocks
``set_false_path -hold`` between the clocks  both   crossing data is held for several cycles
``set_max_delay`` from the resets            both   asynchronous resets into their synchronizers
``set_false_path -hold`` from the resets     both   each synchronizer samples its reset at any time
===========================================  =====  ===============================================

Both ``set_max_delay`` bounds ignore clock latency. There is no multicycle path
and no false path inside one clock.
