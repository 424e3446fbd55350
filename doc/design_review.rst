Design review
=============

The plan was reviewed twice before design work, by reviewers who were given
only the requirements and the plan and worked concrete cases through it. The
first review gave R1 to R10 and the second S1 to S5. Every case below held for
the plan, and the plan was changed. The last column names the test or run in
this repository that shows the fix. Runs of the testbench are named by their
``+test=`` argument, and the model runs are in ``runs/model_runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A window of 25 plain 16-QAM fourth powers points the wrong way often
       enough that a fifth or more of the frames slip by a quadrant at 16 to
       20 dB, and most frames at 6 lanes.
     - high
     - Only inner and outer ring symbols contribute, normalized by ring (the
       inner ring scaled by 3). The window is set in symbols, at least 73 at
       every lane count (``M = ceil(36 / LANES)`` cycles each way).
     - Model run R1 (6, 12 and 14 lanes, 200 frames at the threshold SNR);
       bench ``noisy``.
   * - R2
     - Correcting from the closing pilot and the last jump leaves the frame
       after a slip a quadrant off, and re-anchoring the unwrapper leaves
       cycles with the old offset.
     - high
     - Both pilots' absolute offsets are used. Symbols before the slip point
       take the opening offset and those after it the closing one. A jump in a
       pilot cycle belongs to the frame that starts there.
     - Bench ``slips`` (slip in frame 3 then an ordinary crossing in frame 4,
       a slip at cycle 250, a slip at lane 0 of a pilot cycle, two frames
       after a slip).
   * - R3
     - Near 45 degrees the estimate dithers across the boundary, so the last
       recorded jump falls late and a slip at cycle 40 is corrected only from
       about cycle 250.
     - medium
     - The slip point is located on the estimate's deviation from its value at
       the opening pilot, for each direction, and the net offset chooses the
       direction (see also S4).
     - Model run R3; bench ``dither``.
   * - R4
     - Nothing carried ``stk_valid`` through the buffer and the read was
       started by the pilot, so gaps, late or missing pilots and data before
       the first pilot changed the latency or lost data.
     - high
     - Free-running buffer counters give 256 cycles of delay from any start.
       Valid and slot flags per address. Off-slot and missing pilots are
       counted and give no correction. Invalid cycles feed neither the window
       nor the tracker.
     - Bench ``framing``.
   * - R5
     - Renormalizing with a norm three cycles old at the full step gives a
       largest root of 1.18 and the norm overflows within 40 cycles.
     - high
     - Renormalization step ``k = 1/8``, stable for delays up to 5. Both this
       bound and the tracker gain bound are derived in the specification.
     - Model run R5; bench ``gain`` (squared norm within 2^-10 of 1 at the
       largest gain).
   * - R6
     - With update toggles the settings in use after a one-domain reset
       depended on the number of earlier writes, a status request in flight
       at a core reset answered the first read after it, and the port could
       acknowledge after its reset pin fell.
     - high
     - Four-phase level handshakes, each reset clearing its own side. Every
       setting is sent again when either reset ends. The port acknowledges
       nothing from the cycle its internal reset asserts.
     - Bench ``core_reset`` and ``reg_reset``.
   * - R7
     - The quaternion was not reset, and zero is a fixed point of the loop, so
       a zero-flush scan test followed by a reset left the outputs at zero.
     - medium
     - The quaternion resets to the identity, and the whole loop is in the
       reset list.
     - Scan shift simulation (zeros, ones, then reset and workload);
       gate-level simulation from all ones at sign-off.
   * - R8
     - The west region would hold about 94% of the logic at a density beyond
       what routes.
     - high
     - Regions are sized from each group's synthesized area, with at most 60%
       placed density per region after global placement.
     - Floorplan check after global placement; global-route overflow in the
       flow.
   * - R9
     - Six columns of two SRAMs leave 4 um channels for 300 pins and about
       1,100 flops and hold buffers each.
     - medium
     - Four columns of three, abutting one core edge, in mirrored pairs facing
       a shared channel, with any band under 14 um blocked.
     - Floorplan check (macro legality, orientation, arrangement); global-route
       overflow in the channels.
   * - R10
     - Only M6 crosses the SRAM region east to west, and buses plus straps
       would take about half of its tracks there.
     - medium
     - M6 is the crossing layer, strap widths come from the first measured
       power, and an M6 track budget over the SRAM region is derived.
     - Sign-off IR drop with the bump feed points; M6 usage over the SRAM
       region at global route in the run record.
   * - S1
     - A half turn of the fiber about S2 is a stable false lock of the tracker
       that hands out the conjugate field, and starts more than about 101
       degrees off end there.
     - high
     - Each 256-cycle block sums ``sign(S1p) * S1'``. A negative sum turns the
       quaternion by half a turn about the derotated S2 axis.
     - Bench ``false_lock``; model false-lock run over several starting
       rotations.
   * - S2
     - Aligning the buffer counters at the first ``stk_sof`` delivers symbols
       already stored after fewer than 256 cycles, or overwrites them.
     - high
     - The buffer counters are never realigned. The frame position is a
       separate counter.
     - Bench ``framing`` (core reset ended in mid-traffic with the next pilot
       100 cycles away).
   * - S3
     - After the equalizer restarts with a new frame phase every pilot is off
       its slot until the next reset, so slips are never corrected again.
     - high
     - Two off-slot pilots exactly 256 cycles apart realign the frame
       position, which starts new records. The buffer is not touched.
     - Bench ``realign``.
   * - S4
     - Recording the last cycle beyond an eighth of a turn marks the end of
       the frame after a slip, so most of the frame leaves a quadrant off.
     - high
     - Each direction records the last cycle in which the deviation rises
       across an eighth of a turn.
     - Bench ``slips`` and ``dither``, which compare soft fields with the
       transmitted symbols.
   * - S5
     - A core reset too short for ``reg_clk`` to see resets the core's
       settings and no resend follows.
     - medium
     - A core reset sets ``need_settings``, held until a full transfer has
       been copied. Core registers are refused until then.
     - Bench ``core_reset`` (a 3 ns reset between two ``reg_clk`` edges).

Power plan change
-----------------

The bump map changed after the second sign-off run, so the new Power grid
section of the specification was reviewed once more, by a reviewer given only
the requirements, the plan and that section with the layout facts it rests
on. None of the cases showed a failed requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The sheet estimate called a quarter of M6 and M7 each rail's cover,
       where each rail has an eighth, and at the stated coverage it read
       2.2% where sign-off measured 2.55%, so it is not conservative.
     - medium
     - The section states each rail's eighth and the sheet of about 3 ohm,
       and uses the estimate only to compare maps. Sign-off's drop decides.
     - Sign-off ``ir`` on the released layout.
   * - P2
     - The IR limit is shared between the levels of a hierarchy, and the
       slice's share was not stated for the chip.
     - medium
     - The integration notes give the slice's measured drop against its 3%
       and say that the chip's drop to the bumps adds to it.
     - Integration notes, power.
   * - P3
     - Both rails reach the edges alike, but not the SRAM region: its far
       point is 50 um from VDD and 39 um from VSS.
     - medium
     - The claim is limited to the edges, and the section names each rail's
       far corners. Each rail's worst point is reported.
     - Sign-off ``ir``, each rail's worst point.
   * - P4
     - The plan has twelve SRAMs at 14.4 mW, the layout six, and the section
       did not say what the SRAMs draw in the drop analysis.
     - medium
     - The section states six SRAMs at six lanes and the locked 1.2 mW each.
     - Sign-off ``power`` and ``ir`` (``macro_mw`` in the limits).
   * - P5
     - A 16 um pad covers seven M7 straps of the other rail, and no layer
       above M7 exists in the slice to carry it.
     - medium
     - The pads stand on the chip's redistribution layer above M7 and connect
       only to their own rail's straps. The section says so.
     - Integration notes, bump map.
   * - P6
     - No M6 track budget over the SRAM region for the new map.
     - medium
     - The section gives the signals' share (18% on the first new layout,
       10.6% in the release build) and the straps' 25% of M6 there.
     - M6 usage over the SRAM region in the routing report.
   * - P7
     - The plan's 50 um grid per rail was replaced without a change to the
       plan's own section.
     - low
     - The Power grid section of the specification was rewritten.
     - This section.

Status of the covering tests
----------------------------

* Every bench run named above passes, on the RTL and on the synthesized and
  routed netlists from random and all-ones starts (release run, see the README).
* The model runs meet their bars at 6, 12 and 14 lanes (``runs/model_runs.rst``).
* R7: the scan shift simulation shifts zeros, ones and a pattern through all
  16 chains of the routed netlist, then resets and runs traffic against the
  RTL (``make scan-shift``).
* R8 and R9: the floorplan check passes after global placement, with the
  SRAMs in two columns of three in one mirrored pair at six lanes. Global
  routing ends with no overflow.
* R10 and P6: signals take 10.6% of the M6 tracks over the SRAM region in the
  release build, and the straps 25%.
* P1 to P5: with the chessboard map the release run reads a static drop of
  2.31% on VDD and 1.92% on VSS against 3%, at the south-east SRAM corner for
  VDD and at the west edge for VSS.
