Santolina-SVR interface
=======================

The block has a streaming data path on ``clk`` and a register port on
``reg_clk``. The two clocks are asynchronous. The formats of the data and the
processing are given in *Santolina-SVR specification*. ``LANES`` is 6.

Ports
-----

=================  ===  =============  =======  ======  =============================================
Port               Dir  Width          Clock    Edge    Use
=================  ===  =============  =======  ======  =============================================
``clk``            in   1                       south   core clock, 1.45 or 1.6 GHz
``rst_n``          in   1              async    south   core reset, active low
``stk_valid``      in   1              clk      west    symbols present this cycle
``stk_sof``        in   1              clk      west    pilot cycle, first cycle of a frame
``stk_data``       in   28 x LANES     clk      west    lane k in bits 28k+27 to 28k
``fec_valid``      out  1              clk      east    output symbols present
``fec_sof``        out  1              clk      east    first cycle of an output frame
``fec_soft``       out  16 x LANES     clk      east    lane k in bits 16k+15 to 16k, I above Q
``fec_bits``       out  2 x LANES      clk      east    decoded quadrant bits of lane k
``reg_clk``        in   1                       north   register-port clock, 100 MHz
``reg_rst_n``      in   1              async    north   register-port reset, active low
``reg_req``        in   1              reg_clk  north   request, held until acknowledged
``reg_we``         in   1              reg_clk  north   write when 1, read when 0
``reg_addr``       in   8              reg_clk  north   word address
``reg_wdata``      in   32             reg_clk  north   write data
``reg_ack``        out  1              reg_clk  north   one-cycle acknowledge
``reg_err``        out  1              reg_clk  north   refused, valid with ``reg_ack``
``reg_rdata``      out  32             reg_clk  north   read data, valid with ``reg_ack``
``scan_en``        in   1                       south   scan shift enable
``scan_in``        in   16                      south   scan chain inputs
``scan_out``       out  16                      south   scan chain outputs
=================  ===  =============  =======  ======  =============================================

The data pins are in lane order along their edges, lane 0 at the south end, so
that each lane's pins sit level with its stripe of logic. Every output is
registered and is defined in every cycle. ``scan_out`` is driven by the last
flop of each chain after stitching, and is zero in the RTL.

Data path
---------

The data path never stalls and has no back pressure. Each cycle with
``stk_valid`` high delivers ``LANES`` symbols. ``stk_sof`` marks the pilot
cycle that starts a frame, every 256 cycles, and counts only together with
``stk_valid``. The output of a cycle's symbols appears exactly L = 298 cycles
later. While ``fec_valid`` is low, ``fec_sof``, ``fec_soft`` and ``fec_bits``
are zero.

Register port
-------------

An access is a request that the requester holds, with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, until the port answers with ``reg_ack``
for one cycle. ``reg_err`` and ``reg_rdata`` are valid in that cycle and zero
in every other. A write returns zero on ``reg_rdata``. The requester lowers
``reg_req`` in the cycle after ``reg_ack``. The port takes no new request
until it has seen ``reg_req`` low for one cycle after an acknowledge, so a
request held too long is not served twice.

A refused access (``reg_err`` high) has no effect and returns zero. An access
is refused when:

* the address is not in the map below;
* it writes a read-only register or reads a write-only one;
* it writes CONTROL with ``GAIN_SHIFT`` outside 2 to 10;
* it reaches a core register (the status registers and CLEAR_COUNTS) while the
  core is not ready, that is, while the core's internal reset is asserted or
  the core has not yet taken the settings after its last reset.

An access to a ``reg_clk`` register, and every access refused when it is
seen, is answered with ``reg_ack`` high in the ``reg_clk`` cycle that begins
at the edge at which the port takes the request, the first that samples
``reg_req`` high. An access to a core register takes a round trip through the
clock crossing and is answered within 12 ``reg_clk`` cycles.

Register map
------------

=======  ===============  ======  ========  ===========  ==============================================
Address  Name             Access  Domain    Reset        Fields
=======  ===============  ======  ========  ===========  ==============================================
0x00     ID               R       reg_clk   0x53560106   [31:16] 0x5356, [15:8] REVISION, [7:0] LANES
0x01     CONTROL          RW      reg_clk   0x00000603   [0] TRACK_EN, [1] FLIP_EN, [11:8] GAIN_SHIFT
0x02     RING             RW      reg_clk   0x00002619   [6:0] RING_LOW, [14:8] RING_HIGH
0x03     PORT_STATUS      R       reg_clk   live         [0] CORE_READY, [1] SETTINGS_BUSY
0x10     FRAMES           R       core      0            [31:0] slots seen since the counters were cleared
0x11     SLIPS            R       core      0            [15:0] frames whose pilots differ by one quadrant
0x12     LARGE_CHANGES    R       core      0            [15:0] frames whose pilots differ by two quadrants
0x13     OFFSLOT_PILOTS   R       core      0            [15:0] ``stk_sof`` away from a slot
0x14     MISSING_PILOTS   R       core      0            [15:0] slots without ``stk_sof``
0x15     REALIGNS         R       core      0            [15:0] frame position realigned
0x16     FLIPS            R       core      0            [15:0] false-lock half turns applied
0x17     QUAT_WX          R       core      0x40000000   [31:16] w, [15:0] x of the tracker's quaternion
0x18     QUAT_YZ          R       core      0            [31:16] y, [15:0] z
0x19     FRAME_STATUS     R       core      0            [0] aligned, [2] STOPPED, [3] PILOT_LOST,
                                                         [9:8] offset handed on by the last frame
0x1F     CLEAR_COUNTS     W       core                   any write clears 0x10 to 0x16, FRAMES in full
=======  ===============  ======  ========  ===========  ==============================================

Bits not listed read as zero and are ignored on write. The quaternion is the
working copy ``q16`` (1.0 = 0x4000).

The map is that of release 1.3. REVISION and the two status bits were added in
1.3 by a metal-only change, and the earlier releases read zero in their place:

=============  ==========  ========  ============================================
Release        ID          REVISION  FRAME_STATUS
=============  ==========  ========  ============================================
1.0, 1.1, 1.2  0x53560006  0x00      [0] aligned, [9:8] offset
1.3            0x53560106  0x01      [0] aligned, [2] STOPPED, [3] PILOT_LOST,
                                     [9:8] offset
=============  ==========  ========  ============================================

Software must read REVISION before it uses STOPPED or PILOT_LOST. With
REVISION 0 both bits read 0 and do not exist, so a 0 there tells nothing about
the counters or the pilots. Later metal-only changes raise REVISION.

STOPPED is 1 while at least one of the seven counters stands at its stop value.
A ratio of two counters, such as SLIPS over FRAMES, is exact only while it
reads 0. It clears with the counters.

PILOT_LOST is sticky. It is set by a slot without a pilot, one that counts in
MISSING_PILOTS, when the slot before it had no pilot either. A slot with a pilot
breaks the run, and so do the first alignment and a realignment, which are slots
with a pilot, and a core reset. PILOT_LOST then holds until a core reset or a
write of CLEAR_COUNTS clears it:

* a clear in the same cycle as the slot that sets it wins, as for the counters;
* a clear does not break a run, so the first slot after a clear sets PILOT_LOST
  again if it and the slot before the clear had no pilot;
* a register-port reset leaves it, as it leaves the counters.

While the block is aligned and idle every slot lacks a pilot, so PILOT_LOST is
set at the second slot after the traffic stops.

PORT_STATUS is read in the ``reg_clk`` domain and reads the live state. In the
first cycle after a register-port reset it reads 3 if the core is ready and 2
if it is not. CORE_READY is 1 when the core is
out of reset and has taken the settings since its last reset, and
SETTINGS_BUSY is 1 while a settings transfer is in flight or waiting. The core
uses the values of CONTROL and RING when CORE_READY is 1 and SETTINGS_BUSY is
0.

The counters stop at all ones and hold there until they are cleared. FRAMES is
32 bits wide and stops at 0xFFFFFFFF. The other six are 16 bits wide and stop
at 0xFFFF. A core reset or any write of CLEAR_COUNTS clears all seven, all 32
bits of FRAMES included. FRAMES was 16 bits in release 1.0 and stopped at
0xFFFF. Software written for 1.0 that keeps only bits [15:0] will see them wrap
after 65,535 slots, so it must read all 32 bits.

Once the block is aligned a slot comes every 256 core cycles, which is 5.66
million slots a second at 1.45 GHz. The table gives how long each counter
lasts after a clear at the highest rate that the specification allows for it,
or at the specification's slip bar for SLIPS.

==============  =====  ==========  ============================================  =======
Counter         Width  Stops at    Rate used                                     Lasts
==============  =====  ==========  ============================================  =======
FRAMES          32     0xFFFFFFFF  one per slot, 5.66 million a second           758 s
SLIPS           16     0xFFFF      1 frame in 100 (the slip bar), 56,600 a       1.16 s
                                   second
LARGE_CHANGES   16     0xFFFF      one per frame                                 11.6 ms
OFFSLOT_PILOTS  16     0xFFFF      every cycle but the slot, ``stk_sof`` held    45.4 us
                                   high
MISSING_PILOTS  16     0xFFFF      one per slot                                  11.6 ms
REALIGNS        16     0xFFFF      one per slot, as a realignment makes a slot   11.6 ms
FLIPS           16     0xFFFF      one per 256-cycle block of the tracker        11.6 ms
==============  =====  ==========  ============================================  =======

The figures come from these sums:

* FRAMES, (2^32 - 1) x 256 / 1.45 GHz = 758 s
* SLIPS, 65,535 / (0.01 x 5.66e6 a second) = 1.16 s
* OFFSLOT_PILOTS, 65,535 x 256 / (255 x 1.45 GHz) = 45.4 us
* the others, 65,535 x 256 / 1.45 GHz = 11.6 ms

On the 1.6 GHz grade of release 1.5 a slot comes 6.25 million times a second,
and every figure is 9.4% shorter: FRAMES lasts 687 s, SLIPS 1.05 s,
OFFSLOT_PILOTS 41.1 us and the others 10.5 ms.

SLIPS counts at most once a frame, so on a link that slips in every frame it
would stop after 11.6 ms as well. The ratio SLIPS / FRAMES is exact as long as
neither counter has stopped, which for a link within the slip bar holds for
reads up to 1.16 s apart.

Clock crossings
---------------

Settings. CONTROL and RING reach the core through a four-phase handshake of
two levels, ``req`` from the ``reg_clk`` side and ``ack`` from the core, each
through a two-flop synchronizer. The ``reg_clk`` side copies both registers
into a holding register, raises ``req`` and keeps the holding register stable
until it has seen ``ack`` rise and fall. The core copies the holding register
when it sees ``req`` high and ``ack`` low, then raises ``ack``, and lowers it
when it sees ``req`` low. A transfer is started after every write to CONTROL
or RING, after the ``reg_clk`` side leaves reset, and whenever the core asks
for the settings. A write during a transfer marks a further transfer, which
starts when the current one has ended, so the core always ends with the latest
values.

The core sets a level ``need_settings`` when its internal reset asserts and
holds it until it has copied a complete transfer. The level reaches the
``reg_clk`` side through a two-flop synchronizer, which starts a transfer when
it sees it. This works for a core reset of any length, including one too short
for the ``reg_clk`` side to see. The core counts as not ready (see above)
while the synchronized ``need_settings`` is high.

Status. A read of a status register, or a write of CLEAR_COUNTS, raises a
second handshake, ``status_req``. The core takes a snapshot of every counter,
the quaternion and the frame status when it sees ``status_req`` high and its
``status_ack`` low, clears the counters in the same cycle for CLEAR_COUNTS,
and raises ``status_ack``. All 32 bits of FRAMES are taken in this one
snapshot, on the same edge as the other counters, so a read of FRAMES never
mixes the halves of two counts. The ``reg_clk`` side then answers from the
snapshot, which stays stable until the next request, and lowers
``status_req``. It never raises ``status_req`` again before it has seen
``status_ack`` low, so a snapshot left over from before a reset can never
answer a later read. If the core becomes not ready while a status access
waits, the access is refused, or answered from the snapshot if the core took
it before its reset.

Requests that meet
------------------

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
A counter event in the cycle of a snapshot     the snapshot holds the count before the event
A counter event in the cycle of a clear        the counter is cleared, and the event is not counted
Two events for one counter in one cycle        never happens, since each counter has one source
A write to CONTROL or RING during a transfer   a further transfer follows with the latest values
``reg_rst_n`` during a transfer                the transfer is abandoned, then all settings are sent
``rst_n`` during a transfer                    the core takes the transfer after its reset, or asks again
``rst_n`` while a status access waits          refused with ``reg_err``, or answered from the snapshot
                                               if the core took it before the reset
``reg_rst_n`` while a status access waits      no acknowledge is given, and the next read waits for
                                               ``status_ack`` low before it starts; a CLEAR_COUNTS
                                               write that was waiting may or may not have cleared
                                               the counters
=============================================  ======================================================

Each counter, and each field of FRAME_STATUS, takes its event a fixed number
of core cycles after the input cycle that causes it. The number is free and
may differ between counters.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted without regard to the clock. Each
passes a two-flop synchronizer, and its second stage is the internal reset of
its domain. Both clocks must run while a reset is asserted and for three
cycles after it ends.

Core reset alone (``rst_n``):

* the data path restarts: valid bits, the tracker (quaternion to identity),
  the unwrapping reference, the frame position, slip records, buffer counters
  and flags, and the decoder history are reset, so ``fec_valid`` is low for the
  next L cycles at least;
* symbols presented while the internal reset is asserted are dropped;
* the counters are cleared;
* the core's copy of the settings returns to the reset values and
  ``need_settings`` is set, so the ``reg_clk`` side sends CONTROL and RING
  again and the core then uses the values held in the registers;
* the ``reg_clk`` registers keep their values. Core registers are refused
  until CORE_READY is 1 again.

Register-port reset alone (``reg_rst_n``):

* CONTROL and RING return to their reset values, the handshake levels of the
  ``reg_clk`` side are cleared, and the port acknowledges nothing from the
  cycle in which its internal reset asserts until it ends;
* when it ends, both registers are sent to the core, which then uses the reset
  values;
* the core's data path, counters and state are not touched.

An access in the first ``reg_clk`` cycle after either reset ends is served by
the rules above: a register-port access is answered, a core-register access is
refused until CORE_READY is 1.

Scan
----

Scan is full scan in 16 chains. Chains 0 to 14 hold the ``clk`` domain and are
balanced to within one flop in release 1.2. A metal-only ECO adds its used
spare flops to the nearest chain, so in release 1.3 chain 2 holds four flops
more and the ``clk`` chains differ by up to five. Chain 15 holds the
``reg_clk`` domain alone. The
SRAMs are outside the chains. In shift mode both clock ports carry the 100 MHz
shift clock and ``scan_en`` is high. The flops of ASAP7 used for scan have only
an inverted output, so the data on a chain is inverted at every flop. The chain
order is written by the flow (see the integration notes).

Twelve-lane derivative
----------------------

``santolina_svr_x12`` has the ports, edges, clocks, register map and reset
behaviour given above, at ``LANES = 12``. The buses grow with the lane count,
and the latency follows the window (*Santolina-SVR specification*, section
*Twelve-lane derivative*):

=================  ==================  =======================
Item               ``santolina_svr``   ``santolina_svr_x12``
=================  ==================  =======================
``stk_data``       168 bits            336 bits
``fec_soft``       96 bits             192 bits
``fec_bits``       12 bits             24 bits
symbols a cycle    6                   12
latency L          298 cycles          295 cycles
ID                 0x53560106          0x5356010C
=================  ==================  =======================

Lane ``k`` keeps its bit positions, ``28k+27`` to ``28k`` on ``stk_data``,
``16k+15`` to ``16k`` on ``fec_soft`` and ``2k+1`` to ``2k`` on ``fec_bits``.
The data pins stay in lane order from the south on their edges, two lanes to
each band of 30.78 um, and ``stk_valid``, ``stk_sof``, ``fec_valid`` and
``fec_sof`` sit between lanes 5 and 6.

ID[7:0] is the LANES field and reads 0x0C, so ID reads 0x5356010C with
REVISION 0x01, and software tells the two blocks apart by that field. The other registers, their addresses, widths, stop values and the
clear are those of the six-lane block, and each counter lasts as long, because
a slot still comes every 256 cycles.

Scan keeps 16 chains. Chain ``k`` of chains 0 to 11 passes through lane ``k``,
chains 12 to 14 hold logic outside the lanes, and chain 15 holds the
``reg_clk`` domain.
