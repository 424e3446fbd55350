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

Spare cell plan
---------------

Release 1.2 is a new base that carries spare cells, so that later fixes can
be made in the metal and via masks alone. Before its first layout the Spare
cells section of the specification was reviewed by one reviewer, who read
the plan against the fixes it must serve, as that section lists them. The
state of each fix is given as it was found in the flow, the spare check and
the specification. The spare check is ``make check-spares``, named below by
its results, and its figures are from the final DEF of the 1.2 layout build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP1
     - The CLK pins of the spare flops were left unconnected, so the tree
       builder would not clock them and a used spare flop would have no
       clock.
     - high
     - The flow puts the CLK pins on ``clk`` before the tree is built
       (``flow/spares.tcl``), and the spare check requires the CLK of every
       unused spare flop to lead back to the ``clk`` port through the tree.
     - Spare check ``flop clocks``: 224 spare flops on 113 leaf nets of the
       ``clk`` tree. The check fails on a copy of the CTS DEF with one spare
       CLK taken off its net.
   * - SP2
     - The radius was counted as Manhattan distance to the group centre,
       while the wire budget holds for the routed length to the farthest
       cell, so a fix near the edge of the radius overran it.
     - high
     - The radius is derived from 18.6 um of routed leg. The longer row of a
       placed group is 4.0 um, so 15 um to the centre and 2.0 um of
       half-width leave 9% for the router's detours, as the specification
       now says.
     - Spare check ``radius``, for each cell type: all 108,114 row positions
       within 15 um of a group, the worst at 14.661 um.
   * - SP3
     - The wire budget was not tied to the slack of the base, so the plan
       could not say which paths a fix may cut.
     - medium
     - A one-gate fix needs about 70 ps of setup slack at SS on the path it
       cuts, and a path with less is served by a flop. The spare figures of
       each release give the share of endpoints with that slack.
     - Spare figures of 1.2: 38,362 of 40,319 setup endpoints (95.1%) have
       at least 70 ps in sign-off's ``func`` timing at SS.
   * - SP4
     - Inverters were scarce. A flop used as a register needs one for its
       QN and a mux needs two, so common fixes reached into a second group.
     - medium
     - Four inverters a group.
     - Spare check ``contents``: four ``INVx2_ASAP7_75t_L`` in each of the
       112 groups.
   * - SP5
     - The drive buffer was too weak for the block's long nets.
     - medium
     - ``BUFx6f_ASAP7_75t_L``, the size that repair chose for these nets.
     - Spare check ``contents``.
   * - SP6
     - No spare clock gate, so a spare flop that must load with an enable
       had no gated clock.
     - medium
     - A spare flop that needs an enable takes the gated leaf net of an
       existing clock gate with that enable. There is no spare ICG, so a new
       enable on an ungated register needs a mux on D, made with the AOI22.
       The specification states this limitation.
     - None. The rule applies to an ECO.
   * - SP7
     - The scan rule for a used spare flop was ambiguous about the chain it
       joins, its place in it and the chain's polarity.
     - medium
     - Fixed in the plan. The flop joins the nearest chain of its clock
       domain, the shorter where two are near, next to a flop on the same
       clock leaf net or else with a BUFx2 of its group on its SI link. The
       rest of the chain is inverted once more, and the chain file and the
       test program are generated again.
     - None yet. The scan shift simulation of the first ECO that uses a
       spare flop will show it.
   * - SP8
     - No check coped with a used spare. The spare check would fail an ECO
       on every spare it had wired.
     - medium
     - The ECO lists the spares it uses, one instance a line, and the check
       takes the list (``check-spares --used``, from make with
       ``SPARES_USED``). Listed spares are held to their master and
       placement, the others to the plan, and the radius is counted for each
       cell type from the unused cells. A type that the ECO used is held to
       twice the radius, since every group is the only one within 15 um of
       some row positions.
     - The self-test's cases: a list with two names on a line, a list naming
       cells that are not spares, and a list that takes every inverter
       within twice the radius of a corner all fail. No ECO has used a spare
       yet.
   * - SP9
     - The integration notes of 1.1 asked for spare decap or gate-array fill
       in place of plain filler, which the plan does not provide.
     - low
     - Plain filler. ASAP7 has no metal-programmable fill, so the groups are
       the only logic a metal-only ECO can use. The integration notes now
       say so.
     - Integration notes, ECOs. The flow fills with the kit's ``FILLER``
       cells.
   * - SP10
     - One tie cell holds 19 loads. Freeing a pin removes a via, but nothing
       checks that a free access point lies next to each input for the new
       wire, and a metal-only ECO can add no diode, so an antenna on a new
       wire can only be cut by a layer jump.
     - medium
     - Partly open. Every input is tied within its group, the flop inputs to
       one tie cell and the gate inputs to the other, and a tie cell has no
       capacitance limit in the library. The access point check is not
       implemented, and the plan has no text on antennas. The tie count in
       the specification is corrected to 21 gate inputs, about 22 fF at SS.
     - Spare check ``tie-offs``: 21 gate inputs on the second tie net of
       every group. Access points and antennas are not checked.
   * - SP11
     - A fix that spans two groups pays a leg of up to twice the radius,
       about 55 ps.
     - medium
     - Such fixes are kept to selects, status bits and constants.
     - None. The rule applies to an ECO.
   * - SP12
     - A fix in the ``reg_clk`` domain had no clock, reset or chain of its
       own, since the spare flops hang on ``clk``.
     - medium
     - The CLK pin moves to a ``reg_clk`` leaf, the reset term comes from
       ``reg_rst``, and the flop joins chain 15.
     - None yet.
   * - SP13
     - The text disagreed in three places: the header of the spare script,
       the region widths of the floorplan in the specification, and the band
       above the SRAMs.
     - low
     - The script header is fixed and matches the script. The specification
       gives the 1.2 widths (west 181.0 um, east 7.0 um, tracker 103.1 by
       47.0 um). The band above the SRAMs is tall enough for taps, so it is
       open for placement, and groups ``spare_g076``, ``spare_g077`` and
       ``spare_g084`` stand in it.
     - Floorplan report of the 1.2 layout build.

Still open after the release of 1.2:

* SP10, the check of free access points next to a spare's inputs, and the
  antenna ratio of an ECO's new wires;
* SP6, SP7, SP11 and SP12 are rules for an ECO, so they have no test until an
  ECO uses them.

Spare plan of release 1.3
-------------------------

Release 1.3 adds REVISION, STOPPED and PILOT_LOST with spare cells alone
(``eco/status_plan.txt``). Before the ECO was routed for the release, one
reviewer who had no part in the plan read it against the function of the
three fields and the spare rules of the specification. The reviewer traced
each existing net of the plan through the 1.2 netlist, worked the next state
of each new register over every input (a SAT proof for the read-data bits)
and measured each leg in the 1.2 DEF. The findings, the fix of each, and the
run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ID bit 8 was decoded from ``reg_addr[1:0]`` alone, since the enable
       of the local answer holds no address term. A read of 0x04 answered
       with an error and read data 0x100, and a read of 0x10 left 0x100 on
       ``reg_rdata`` for a cycle.
     - high
     - The plan decodes the whole address: ``reg_addr[1:0] = 0`` from the
       existing NOR, ``reg_addr[4]`` from its input buffer, and bits 7:5
       and 3:2 from the existing AND of the refusal logic.
     - The project's equivalence run failed at ``reg_rdata[8]`` on the first
       plan and passes on the fixed one.
   * - E2
     - The ECO output that the review was given came from the plan before
       E1's fix, so nothing had routed, timed or proved the fixed plan.
     - medium
     - The release ECO is built from the fixed plan and every check runs on
       it.
     - Run record *ECO of release 1.3*.
   * - E3
     - Four legs between groups were longer than twice the radius:
       ``pilot_n`` (54.9 um), ``stopped_3`` (55.9 um), ``id_answer_n``
       (46.2 um) and ``frame_status_answer`` (42.7 um).
     - medium
     - The inverter of stop flag 3 moved to ``spare_g059``, a ``BUFx2`` of
       ``spare_g066`` repeats ``pilot_n``, and the address-9 select and the
       ID term moved into ``spare_g073``. The longest leg between spares is
       29.7 um.
     - ``plan_distances.txt`` of the ECO build.
   * - E4
     - The core reset was taken from ``net1903``, 21.6 um from its group,
       and stop flag 6 joined ``spare_g082`` at 16.5 um.
     - low
     - The reset comes from ``net5347``, a copy of the same reset whose pins
       lie 5.1 um from both groups that use it, and flag 6 joins
       ``spare_g073`` at 8.7 um.
     - ``plan_distances.txt``; the equivalence run.
   * - E5
     - The equivalence run found no partner for the spare flops, and the
       pilot-loss snapshot held the complement of the RTL register.
     - medium
     - The snapshot flop now holds the true value, with an inverter after
       it. The equivalence run gives the checker a copy of the netlist in
       which the four spare flops carry the names of the registers they
       hold (``register_names.txt`` of the ECO build); the layout keeps the
       spare names. Without the names the checker gave no answer in 900 s.
     - The project's equivalence run: equivalent.
   * - E6
     - The bench of 1.2 expects ID 0x53560006 and no FRAME_STATUS bits 2 and
       3, so it fails on a correct 1.3, and FRAMES cannot reach its stop
       value in a bench run.
     - high
     - The 1.3 bench models the three fields and adds the ``status`` run,
       and the counter unit test starts each counter next to its stop value.
     - The ``status`` run and ``make frames-counter`` on the 1.3 RTL and
       netlist.
   * - E7
     - The table of new paths gave slack and arrival in fs under a heading
       in ps.
     - low
     - Fixed in ``eco/status_paths.tcl``.
     - ``eco_paths_slow.txt`` and ``eco_paths_fast.txt``.
   * - E8
     - All four flops join chain 2, which grows from 1,318 to 1,322 flops,
       and the scan enable comes from the neighbour in the chain.
     - low
     - Kept. Every flop on the two clock leaves lies on chain 2, so the
       same-leaf rule puts them there, and the neighbour's scan enable is
       the nearest. The interface's chain table gives the new lengths.
     - ``make scan-shift`` on the 1.3 netlist.
   * - E9
     - The names ``_1109_`` and ``_1106_`` stand at the top of the netlist,
       not under ``u_regs``.
     - low
     - None needed; the plan uses the top-level names.
     - The ECO's edit stage, which stops on a name that does not exist.

The review did not run timing, routing, DRC or the project's equivalence run
itself; those come from the ECO's own runs in the run record.

Release 1.3 is the first ECO to use the rules SP6 (flops on the gated leaves
of existing clock gates), SP7 (flops joined to the nearest chain next to a
flop of their leaf) and SP11 (legs between groups up to twice the radius).
SP12, a spare flop in the ``reg_clk`` domain, is still untried, and so is the
antenna part of SP10, since the kit has no antenna rules.

Power plan of release 1.4
-------------------------

Release 1.4 lowers the power of the block with the function of 1.3 (see
*Santolina-SVR power plan of release 1.4*). A reviewer who had no part in the
plan read it and its first implementation against the function, the timing
margins and the targets. The reviewer worked the frame buffer's gates, the
lane front's gates and the rings cycle by cycle, compared the phase lane and
the window with those of 1.3 under random traffic at 6 to 12 lanes, built and
timed a layout of the implementation, and ran the bench, random start,
four-state, scan shift, the project's equivalence run and a power-only
sign-off run on it. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - PW1
     - The floorplan check gave 57.08% utilization against 56.0 +/- 1.0.
       The rings and gates add about 240 um2 at the floorplan, and synthesis
       of unchanged units moves by about 100 um2 from one RTL to the next.
       The worst region stood at 59.9% after global placement against 60%.
     - high
     - The outline is frozen, so the band now reaches from 55% to 58% for a
       later base in it, and the region densities bound routability on
       their own. The lane stripes are sized for equal free area (the
       channel of the lane under the tracker lies beside it), and the east
       region is filled to 28% in place of 30%.
     - ``make check-floorplan`` on the 1.4 release build (run record *Power
       recovery of release 1.4*).
   * - PW2
     - The bank counts were fixed at six and three, so the delays of the
       field and of the window's past terms came out wrong at every lane
       count but six (1,965 to 1,993 of 2,919 cycles of the soft field
       differed at M = 3 to 5, and every active cycle of the window at 8
       and 10 lanes).
     - medium
     - Each user takes the largest bank count up to six (field) or three
       (window) that divides its delay, or the delay itself.
     - ``make lane-counts`` against 1.3 at 6 to 14 lanes; the delay ring
       unit test at the delays of 6 to 12 lanes.
   * - PW3
     - Three ring output gates had their enables tied high (the unwrap ring
       and both window total rings), against the rule that registers which
       load every cycle stand on the bare clock. The unwrap ring saved
       0.19 mW for 16 um2 and eight gates.
     - low
     - A ring whose output loads every cycle has its output register on the
       bare clock (``TAKE_GATED``), and the unwrapper keeps the shift
       register of 1.3.
     - ``make clock-gating`` now fails on a gate whose enable is tied to a
       constant (its case is in the selftest).
   * - PW4
     - The window's past ring loaded every stage at every turn, where 1.3's
       chain loaded 9 of 10 stages only while the window could be active.
     - low
     - Stage s of a bank loads under the window-active flag of the shift
       register stage that it stands for (``past_load``).
     - ``make lane-counts`` with sparse traffic; the power-only sign-off run
       of the release build.
   * - PW5
     - The sections *Clocks*, *Hierarchy* and *Timing plan* of the
       specification still described 1.3's clocking.
     - low
     - Updated with the figures of the release build.
     - Review of the documents against ``make clock-gating``.

The reviewer also recomputed the savings from its own power-only sign-off run
(90.75 mW on the first implementation): 8.64 mW for the SRAM gates, 4.86 mW
for the field delay, 1.35 mW for the window, 0.19 mW for the unwrapper, 5.37
mW for the lane fronts and 0.87 mW downstream of them, 1.15 mW of hold
buffers that the SRAM write data no longer needs, and 0.66 mW in the clock
tree. Two figures of the plan were wrong and are corrected there: a flop that
holds its value draws about 1.8 uW, not 1.3, so clock pins take about two
thirds of the flop power, not half.

Speed plan of release 1.5
-------------------------

Release 1.5 closes the RTL of 1.4 at 625 ps (see *Santolina-SVR speed plan of
release 1.5*). A reviewer who had no part in the plan read it, the survey, the
draft run record, the specification's changes and every change to the
constraints, sign-off configurations, flow and checks since 1.4, and timed the
release build at both periods in its own OpenSTA and layout-tool sessions. It
ran no sign-off and no SPICE. The findings, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG1
     - The flow's makefile exports ``CORE_PERIOD_PS=625``, and the modes of
       ``santolina_svr.toml`` set no period, so ``make signoff`` would have
       timed the 1.45 GHz configuration at 625 ps. Sign-off's period check
       only bounds the period from above, so it would have passed and been
       recorded under the 1.45 GHz name.
     - high
     - Both configurations set ``CORE_PERIOD_PS`` in their modes, and the
       SDCs stop when it is not set instead of taking a default.
     - The 1.45 GHz sign-off run records ``period_ns`` 0.68966; the selftest
       case ``sdc_period`` sources the SDC without the variable and must see
       it stop.
   * - SG2
     - The release candidate's ``final.v`` held 28.4% SLVT against the limit
       of 28%. Repair after the tree and after routing swaps cells to SLVT,
       and ``make vt-mix`` read ``placed.v``, where the share was 22.7%.
     - high
     - SLVT cells with 60 ps of setup slack or more go back to LVT on the
       routed database, in timed batches, each batch allowed 0.5 ps off the
       worst slack, until 27.5% remain. ``make vt-mix`` reads ``final.v``.
     - ``make vt-mix`` on the release build reads 27.5%, and its setup at the final extraction stays +12.0 ps (``runs/speed_grade.rst``, run D).
   * - SG3
     - The layout tool's term for inputs that switch together appears only
       with ``scan_en`` held at 0, and the view session turns it off. With it
       on, one vectoring CORDIC path read -7.0 ps at 625 ps in the reviewer's
       session. Nothing shows whether the term is physical.
     - high
     - Not settled. Sign-off's timer, which has no such term, is the
       project's sign-off, and the kit's Liberty tables are characterized one
       input at a time. The kit on this machine has no transistor models, so
       the SPICE run that would settle it could not be made. Listed as open.
     - Open: a SPICE run of the ``FAx1`` carry arcs with the inputs switched
       together and one at a time.
   * - SG4
     - ``check-views`` failed on ``views_1450/``: the view session's worst
       ``clk`` setup was a ``scan_out`` port path (67.5 ps) whose budget
       counts from a reference register picked without port drivers, while
       sign-off's figure (77.3 ps) is a register path.
     - high
     - The view session reports the worst ``clk`` path into a register, and
       the check compares it with sign-off's worst register endpoint from its
       endpoint table. Port paths stay with ``make check-top-read``.
     - ``make check-views`` on the release build: 12.5 against 12.6 ps at 1.6 GHz and 77.1 against 77.3 ps at 1.45 GHz.
   * - SG5
     - Two whole sign-off runs side by side ran out of memory beside other
       work (run A's 1.6 GHz run was killed).
     - medium
     - ``make signoff`` runs the two grades one after the other, each in its
       own default folder.
     - The plain ``make signoff`` of the release in a clean clone.
   * - SG6
     - The margin at 625 ps is the thinnest of any release, and five classes
       lie within 2.4 ps. 3,285 endpoints have less than 70 ps, against
       1,878 for 1.4 at 689.655 ps, which leaves less room for a logic ECO.
     - medium
     - The reserve items stay in reserve: the release meets the plan's rule
       of 10 ps at sign-off (+12.6 ps at 625 ps). The share of endpoints with room for a
       spare-gate fix is in the specification's section *Radius*.
     - The release's sign-off runs.
   * - SG7
     - The record gave no stage figures of run C, and part of the final
       margin comes from the change of extractor after the ECO stage.
     - medium
     - The record gives the stage table of the release build.
     - ``runs/speed_grade.rst``.
   * - SG8
     - The specification said 15 um still holds at 625 ps within 0.1 ps, but
       31.32 ps is over 31.25 ps even without detours.
     - medium
     - The section *Radius* says 15 um no longer holds at 625 ps, gives the
       13.6 um that would, and states the rule that release 1.5 keeps
       (legs of 34.4 ps, 5.5% of the period) with its reason.
     - Read-through.
   * - SG9
     - The east region reads 60.5% after detailed placement against the
       flow's printed 60%, while the floorplan check reads global placement.
     - low
     - Kept: the check's limit is on global placement, which bounds
       routability as the plan set it, and detailed placement adds the repair
       cells (1.4 read 60.4% there).
     - ``make check-floorplan``.
   * - SG10
     - Comments of the tree hook and of the skew bound named the 1.45 GHz
       figures.
     - low
     - Reworded for 625 ps.
     - Read-through.
   * - SG11
     - The specification said that synthesis aims at 625 ps.
     - low
     - Reworded: synthesis aims at 689.655 ps and repair at 625 ps.
     - Read-through.
   * - SG12
     - Gaps in the record (power of the survey, the release section, folders
       of the runs, counts of endpoints).
     - low
     - Filled from the runs, with their folders named.
     - ``runs/speed_grade.rst``.
   * - SG13
     - Nothing in CI held a views folder to its grade.
     - low
     - ``check_views.py --period`` holds ``views/`` to 625 ps and
       ``views_1450/`` to 689.655 ps, and the raw copies of the SDC that the
       view sessions read stay outside the hand-off folders.
     - A ``views/`` built at 689.655 ps fails ``make check-views``.
   * - SG14
     - The recovery of placement timed every cell once and then swapped, so
       several swaps on one path added up: an untimed recovery after routing
       took the final setup from +12.0 to +3.2 ps.
     - medium
     - The recovery after routing times each batch and undoes one that costs
       more than 0.5 ps (SG2).
     - Run D: 1,012 cells back to LVT, no batch undone, final setup +12.0 ps.

Twelve-lane derivative
----------------------

The plan of ``santolina_svr_x12`` (*Santolina-SVR specification*, section
*Twelve-lane derivative*) was worked through against the six-lane flow, bench
and sign-off before either level had a layout. Each case below is one where
the six-lane setup would fail at twelve lanes or across two levels. The fixes
are part of the plan. The tests in the last column have run on the first full
pass since, and the derivative's run record gives their results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The testbench fixes ``LANES`` at 6 and instantiates ``santolina_svr``,
       so nothing checks the derivative's function, its latency of 295
       cycles or its 12 symbols a cycle, and the lane has no bench to be
       tested in.
     - high
     - The bench takes the lane count and the top from the defines
       ``SVR_LANES`` and ``SVR_TOP``, six lanes and ``santolina_svr`` by
       default. The lane is tested where it stands in the top's bench.
     - The bench at 6 lanes gives the results of release 1.5's bench, and at
       12 lanes it runs on ``santolina_svr_x12``, every run passing.
   * - X2
     - Each lane's 1,982 flops form one fixed segment. Chains of lane
       segments alone would hold 1,982 flops, while three chains of the
       top's 9,840 would hold about 3,280, 66% more.
     - medium
     - A top segment of about 260 flops joins each lane's segment (it
       follows the lane, so the lane's inputs stay as in the RTL), and chains 12 to 14 take the rest of the top, about 2,242
       flops in each of the 15 ``clk`` chains.
     - Chain lengths from the flat netlist of both levels, within 5%. ``make
       scan-shift-x12`` shifts through all 16 chains across the levels.
   * - X3
     - ``svr_lane`` has no scan ports. A lane stitched in its own build gets
       pins that its RTL and the top's instance lack, so the abstract and
       the RTL disagree and the chains cannot pass through the lanes.
     - high
     - ``svr_lane_x12`` declares ``scan_in`` and ``scan_out`` in its RTL,
       unread and tied low until stitching, and both levels' sign-off
       configurations list them as inserted.
     - The project's equivalence run on each level, sign-off's check of the
       lane as a macro of the top, and ``make scan-shift-x12``.
   * - X4
     - Sized as 56% of the die rather than of the core, from the areas before
       the scan swap, the core comes to about 48,900 um2 and the swapped
       design starts on it at 63.3%. From the die with the scan twins it
       starts at 58.2%.
     - medium
     - The core is sized from the scan-twin area, 30,956 um2 at 56%, and
       checked against the columns, ``2 x 84.672 + 52.704 + 76.032 =
       298.080`` um. The chosen core starts at 56.2%.
     - The floorplan check's starting utilization on the top, and on the
       lane (62.2%).
   * - X5
     - Sign-off times the top against the lane's views and judges neither
       timing across the levels nor whether their budgets agree, so a path
       between the levels can fail while both levels pass.
     - high
     - Flat timing reads both levels' final netlists and parasitics in one
       session and checks setup and hold at SS and FF in both modes.
     - ``make flat-timing-x12``, whose judge fails once on a bad input in
       the selftest.
   * - X6
     - Lane views written with a driving cell on the clock count it into
       every arc. Views written before routing miss the routed clock and
       wires, and a session with both corners loaded gives the fast view the
       slow clock-to-output. Each hides hold misses between the levels.
     - high
     - The views are written from the routed lane, one corner in a session,
       from constraints without the driving cell on the clock.
     - Flat hold at FF between the levels (``make flat-timing-x12``) against
       the hold that the top reads from the views.
   * - X7
     - 306 pins on one 30.78 um edge fill every second M4 track (611 of
       641), so both levels' routers have one free track between pins.
     - medium
     - The plan counts the tracks, centres the pins and leaves 30 tracks,
       room for 15 more pins. A second pin layer is the fallback.
     - The lane's floorplan check on pin spacing, and the top's global
       route at the lane pins.

The plan was then read against the requirements, the derivative's locked
limits and sign-off's rules for hierarchy by a review that had no part in it,
which worked each case from the kit's Liberty and LEF figures and ran no flow.
Its findings Y1 to Y5 follow, with what the first full pass did about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Y1
     - The lane is 30.780 um tall, 641 M4 pitches and 0.012 um, so lanes in
       bands 1, 2, 3 and 5 stand 0.012 to 0.036 um off the top's M4 tracks,
       and 2,448 of the 3,672 lane pins lie between tracks with no room to
       jog at 0.096 um.
     - high
     - The top adds an M4 track pattern of its own through each band's pins
       (306 tracks 0.096 um apart). The outline stays: a lane on the 2.16 um
       step (112 rows) gives a die of 1.65:1 or, kept at 1.6:1, a lane at
       65% start.
     - The top's detailed route, 0 markers at the lane pins (``make
       x12-gds``), and DRC in the top's sign-off.
   * - Y2
     - ``data_valid`` at 530 ps leaves the lane 0 to 10 ps once the clock
       gate's enable setup, its early clock to the input flops and the port
       buffer that sign-off asks for are counted.
     - high
     - The port takes 500 ps, and the top buffers ``stk_valid`` to every
       band in 190 ps.
     - The lane's final timing at the gate's enable (+27.6 ps at SS) and flat
       timing at the twelve enables (+72.0 ps at SS).
   * - Y3
     - The plan names no way to clock the lane pins early by the lane's
       insertion delay. A macro tree of its own clocked hardened blocks'
       flops 85 ps after the top's on this machine, 2.5 times the 34.5 ps
       bound at the port registers, whose Stokes registers stand inside the
       lanes.
     - medium
     - The lanes' clock pins are sinks of the register tree, with the
       insertion delay that the lane's Liberty gives, which the tree builder
       balances against the top's registers.
     - ``make flat-clock-x12``: the lanes' mean arrival within 2 ps of the
       top's and every port register within 19.0 ps of the mean at SS.
   * - Y4
     - The spine was sized without its scan twins and spare groups, and
       starts at 57.3% of its free area, 2.7 points under the 60% bound, with
       hard lanes on both sides to spill into.
     - low
     - The spine is 61.776 um wide and the SRAM band 62.384 um, with the
       first SRAM column backing onto the east lanes.
     - The floorplan's region densities after global placement, worst
       58.2%.
   * - Y5
     - The die's mid-width lies 11.7 um inside the east lane column, so pins
       and port logic at the middle of the north and south edges fall over
       lanes 1 and 11.
     - low
     - The register port pins stand at the middle of the spine's north
       edge, and the clock, reset and scan pins at the middle of its south
       edge.
     - The pin orders and the placed picture of the top.
