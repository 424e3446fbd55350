Glitch power on the workload
============================

Sign-off gives Santolina-SVR 114.42 mW on the workload of the testbench at TT, on the routed
release 1.2 layout. Its activity comes from a run of the routed netlist without cell delays, so a
gate that switches more than once in a cycle counts once at most. The same workload was run on
the same netlist twice, without and with the cell and wire delays of the TT corner, and the power
of both runs was computed with OpenSTA at the same corner and on the same parasitics. Glitches add
8.8 mW, 8.2% of the zero-delay power, nearly all of it in the combinational logic of the lanes.

Runs
----

All runs read the finished 1.2 layout build
(``final.v``, ``final.spef``) and changed nothing in it, in the design or in sign-off. They were
made by ``make power-glitch FLOW_BUILD=<1.2 layout build>``, which ran
without starting a layout stage and took 18 minutes, one step at a time on four threads. Two runs
of the target before the clock delay below wrote identical SAIF files and tables.

* Delays: OpenSTA reads the kit's LVT and SLVT Liberty at TT (sign-off's power corner), the
  kit's SRAM Liberty, ``final.v`` and ``final.spef``, sources ``constraints/func.sdc`` for the
  port drivers and loads, and writes an SDF of every cell arc and wire (1,056,053 cell arcs,
  302,315 wire delays, 768,956 timing checks). ``final.spef`` equals sign-off's ``TT.spef`` of
  the same layout, byte for byte below its date line.
* Cell models: the kit's Verilog models, which carry specify blocks with zero delays that the
  SDF replaces. The simulator matched all 111,917 cells and applied every cell arc and timing
  check, and 302,155 of the wire delays; the other 160 end at the output ports. The SRAM model
  has no delays, and the simulator times it at its pins from the SDF (218 ps clock to output).
* Workload: ``+test=workload``, seed 1, at the bench's clock of 0.690 ns (0.68966 ns rounded to
  the 1 ps precision, as in sign-off's run), behind the port harness ``sim/santolina_svr_ports.sv``
  (below). Both runs start every flop and clock gate from the
  same random values, as sign-off's run starts from random values.
* Windows: sign-off's power takes the whole workload run, 0 to 2,248.2 ns (3,258 cycles, its
  figure ``workload_ns``), because the configuration sets no window. That window was used, and a
  second one from 690.0 ns to the end (1,558.2 ns, 2,258 cycles), which leaves out the start of
  the timed run (below).
* Power: OpenSTA with the same Liberty, netlist, SPEF and SDC. Each pin takes the toggle count
  and high time of its net in the run (423,770 pins and input ports, none left without activity).

Results
-------

In mW, from ``report_power`` of each run:

=====================  ==========  =======  ======  ==========  =======  ======
Figure                 Whole run                    From 690 ns
---------------------  ---------------------------  ---------------------------
\                      Zero-delay  Timed    Added   Zero-delay  Timed    Added
=====================  ==========  =======  ======  ==========  =======  ======
internal               77.753      83.246   +7.1%   77.665      83.152   +7.1%
switching              28.136      31.460   +11.8%  28.163      31.476   +11.8%
leakage                1.075       1.075            1.084       1.084
total                  106.964     115.781  +8.2%   106.912     115.713  +8.2%
sequential             40.053      41.213   +2.9%   39.937      41.117   +3.0%
combinational          26.101      33.761   +29.3%  26.358      33.983   +28.9%
clock                  16.641      16.635   0.0%    16.442      16.437   0.0%
macro                  24.177      24.177   0.0%    24.177      24.177   0.0%
=====================  ==========  =======  ======  ==========  =======  ======

Glitches add 8.817 and 8.801 mW in the two windows, 8.2% of the zero-delay total, and pin
transitions rise by 16.2%. Leaving out the start of the timed run, in which many nets are still
unknown (below), does not move the added power.

By group of the floorplan, as ``scripts/power_groups.py`` sorts instances, whole run:

======================  ==========  =======  =====  ======
Group                   Zero-delay  Timed    Added  Rise
======================  ==========  =======  =====  ======
lanes 0 to 5            43.787      50.824   7.038  16.1%
tracker                 5.954       6.603    0.649  10.9%
window and unwrap       8.154       8.788    0.634  7.8%
hold buffers            2.544       2.719    0.175  6.9%
repair logic            0.223       0.416    0.193  86.7%
other repair buffers    2.236       2.318    0.082  3.7%
frame buffer and SRAMs  25.166      25.197   0.031  0.1%
output stage            1.204       1.229    0.025  2.1%
clock tree              16.641      16.635   0.000  0.0%
======================  ==========  =======  =====  ======

Each lane adds 1.15 to 1.19 mW. By cell, whole run, from the first run of the target, made
before the clock delay below, whose totals lay within 0.01 mW of these:

==========================  ==========  =======  =====  ======
Cells                       Zero-delay  Timed    Added  Rise
==========================  ==========  =======  =====  ======
full adders                 4.958       7.024    2.067  41.7%
AND-OR and OR-AND gates     5.742       7.739    1.997  34.8%
XOR and XNOR                2.383       3.817    1.434  60.2%
flops (their D pins)        40.051      41.213   1.162  2.9%
other logic                 3.632       4.653    1.021  28.1%
buffers and inverters       22.811      23.743   0.932  4.1%
majority gates              0.466       0.679    0.213  45.7%
clock gates                 2.748       2.742    0.000  0.0%
SRAMs                       24.177      24.177   0.000  0.0%
==========================  ==========  =======  =====  ======

The glitches rise in the carry chains and adder trees of the lanes and the tracker, as expected
for arithmetic whose inputs arrive at different times. The clock tree, the clock gates and the
SRAMs add nothing.

Against sign-off
----------------

The zero-delay run gives 106.96 mW, and sign-off 114.42 mW (first run of the target, 106.958 mW).

* 7.20 mW of the difference is sign-off's addition for the SRAMs, 1.2 mW for each of the six
  (``macro_mw`` of the limits file, kept for the IR drop), on top of their Liberty power. Without
  it sign-off has 107.22 mW (internal 77.87, switching 28.27, leakage 1.08).
* The remaining 0.26 mW (0.24%) lies in the activity. Sign-off's run is the same bench on the
  same netlist in another simulator with cell models made from the Liberty functions, in two
  states from random values. Summed over all pins, the zero-delay run of ``make power-glitch`` has
  0.37% fewer transitions than sign-off's, and 78,616 of the 423,932 pins have the same count in
  both. Which simulator semantics part them was not traced.
* The parasitics are the same, and the Liberty too, but for the SRAM view, where sign-off's copy
  differs in one ``timing_type`` line and not in power.

The timed run against the bench
-------------------------------

The bench drives its inputs on the clock port's edge and samples the outputs on the falling edge,
half a period after it. The SDC counts the input budgets from the mean clock arrival at the
registers (198.7 ps for ``clk`` and 54.6 ps for ``reg_clk`` at TT) and lets ``fec_*`` settle
until 608.3 ps after the edge. A timed run fed as the bench drives it failed both ways. The lane
input registers took each input in the cycle it was driven, since their hold is met from the mean
arrival (+10.7 ps at TT) but not from the port's edge (-172.1 ps), and the outputs came one cycle
early (latency 297 cycles, 2,067 cycles differing from the model). With the inputs held back by
the mean arrivals, ``fec_soft[79]`` (lane 4, bit 15), which arrives 372.8 ps after the edge, was
still read a cycle late at the falling edge (``BENCH FAIL 8 errors``, 1,026 cycles differing).

``sim/santolina_svr_ports.sv`` now stands between the bench and the netlist in both runs. It
holds the stream and register-port inputs back by the mean arrivals, and it clocks the block on
``clk`` delayed by 1.5 periods less the required time of ``fec_*`` (0.4267 ns), so that each of
the block's edges stands for the bench's next one and the bench samples the outputs at their
required time. Resets and scan inputs pass unchanged. Both runs pass the bench::

    timed: SUMMARY workload: symbols compared with the channel 12390 strict (0 wrong quadrants, 0 wrong bit pairs), 0 near events (0, 0); 0 cycles differ from the model
    timed: BENCH PASS
    timed: timing checks: 79 violations, 0 of them after 2 ns

The timing checks report 79 violations, all in the first 2 ns before the clocks start. In the
window from 690 ns, 1,451 of the 19,850 register outputs toggle once more in the zero-delay run
than in the timed one. The run ends 0.1 ns after the block's last clock edge, where the zero-delay
registers have switched and the timed ones, a clock insertion later, have not. Before the clock
delay, when the run ended elsewhere in the cycle, 19,799 of them toggled exactly as often in both
runs, and the other 51 were counters and selects that run from the core reset and bits of the
register port's snapshots. The core leaves reset one cycle earlier in the timed run, because the
bench releases ``rst_n`` shortly after a clock edge and the cell delays move that edge past the
release at the reset synchronizer, which is within the synchronizer's own uncertainty.

The start of a timed run
------------------------

A four-state timed run starts with every net unknown until its driver's delay has passed, and a
flop whose D input changes while its clock net is still unknown becomes unknown. The harness
(``sim/santolina_svr_ports.sv``) holds both clocks low until the first falling edge after 1 ns, which shortens this, but registers
without reset keep unknown values until data reaches them. In the first run of the target, 28,043 nets of the lanes stayed unknown
for 200 to 250 ns of the timed run, which counts no transitions on them meanwhile. The eight
``up_position`` flops of the frame tracker, which load only on an event that the workload does
not raise, stayed unknown through the run (24 nets in all), and stand still in the zero-delay run.
The zero-delay run had 480 nets unknown for 10 ns or more, the SRAM outputs and what they feed
until each word is written. The simulator refuses its two-state mode with an SDF, so this cannot
be avoided there. The second window leaves that start out; in it the timed run has 140 nets
unknown for 10 ns or more and the zero-delay run none.

Estimates and what went unchecked
---------------------------------

* The delays are the SDF's maximum values at TT. The minimum values (early slews) were not run.
* The simulator drops a pulse shorter than the delay of the arc it passes (inertial delay), and
  OpenSTA prices every counted transition as a full swing. Real glitches that pass as partial
  swings, and the energy of those that are filtered, are estimated by neither.
* The SRAM model has no delays but at its pins, and the SRAMs' power is their Liberty figure,
  with no glitch part.
* Every input of a clock takes one delay, the mean clock arrival at TT, rather than the spread
  of an equalizer's real launch times.
* Only the workload run was timed; the other eleven runs of the bench were not.
* The last clock edge of the run counts in the zero-delay run and not in the timed one, about one
  transition in 3,258 cycles on each register and its fan-out.
* The activity difference between sign-off's simulator and the one that ``make power-glitch`` runs
  (0.37% of the transitions) was not traced to its cause.

Run times
---------

From the last ``make power-glitch``, 1,065 s in all:

=========================================  ==============
Step                                       Time
=========================================  ==============
cell models and netlist copy               2 s
SDF and port timing (``sta``, 4 threads)   2.0 min
zero-delay workload run (4 threads)        69 s and 65 s
timed workload run (4 threads)             151 s and 114 s
pin activity of a run                      12 s
power of a run (``sta``, 4 threads)        2.2 to 2.6 min
=========================================  ==============
