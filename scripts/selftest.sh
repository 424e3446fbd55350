#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
kit=${FLOW_KIT:-/opt/orfs/flow/platforms/asap7}
build=${FLOW_BUILD:-build/santolina_svr}
levels=${1:-}
case $levels in
    ""|x12) ;;
    *) echo "FAIL: selftest: unknown set of cases $levels (none, or x12)"; exit 2 ;;
esac
cases=build/checks/selftest${levels:+_$levels}
rm -rf "$cases"
mkdir -p "$cases"
caught=0
missed=0

# Each check must exit non-zero on its failing case and print the fault that the case holds, since
# a check may also fail on the build for other reasons. A case that cannot be made counts as missed.
expect_failure() {
    local name=$1 fault=$2
    shift 2
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "FAIL: $name passed its failing case (log: $cases/$name.log)"
        missed=$((missed + 1))
    elif ! grep -qE "$fault" "$cases/$name.log"; then
        echo "FAIL: $name failed without naming the fault of its case, /$fault/ (log: $cases/$name.log)"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 -E "$fault" "$cases/$name.log")"
        caught=$((caught + 1))
    fi
}

make_case() {
    local name=$1
    shift
    if ! "$@" > "$cases/$name.case.log" 2>&1; then
        echo "FAIL: the failing case of $name could not be made (log: $cases/$name.case.log)"
        missed=$((missed + 1))
        return 1
    fi
}

finish() {
    echo
    if [ "$missed" -ne 0 ]; then
        echo "FAIL: $missed of $((caught + missed)) failing cases were not caught"
        exit 1
    fi
    echo "PASS: all $caught failing cases were caught"
    exit 0
}

# TWELVE LANES
# The cases of the twelve-lane derivative read its lane and top builds, so they run on their own,
# as selftest.sh x12.
if [ "$levels" = x12 ]; then
    lane_build=${X12_LANE_BUILD:-build/svr_lane_x12}
    top_build=${X12_TOP_BUILD:-build/santolina_svr_x12}
    lane_chains=${X12_LANE_CHAINS:-$lane_build/final_scan_chains.txt}
    top_chains=${X12_TOP_CHAINS:-$top_build/final_scan_chains.txt}
    x12_builds=(X12_LANE_BUILD="$lane_build" X12_TOP_BUILD="$top_build" X12_LANE_CHAINS="$lane_chains"
        X12_TOP_CHAINS="$top_chains")

    # Two flops of the lane's chain swapped alike in the lane's list and in every lane segment of the
    # top's, so that the lists agree and only the shift through the lanes can find it.
    make_case scan_shift_x12 "$python" tests/cases/scan_chains_lane_swapped.py "$top_chains" "$lane_chains" \
        "$cases/top_lane_swapped.txt" "$cases/lane_swapped.txt" \
        && expect_failure scan_shift_x12 "^ERROR .*: chain 0 position [0-9]+ holds" \
            make -s scan-shift-x12 "${x12_builds[@]}" X12_TOP_CHAINS="$cases/top_lane_swapped.txt" \
            X12_LANE_CHAINS="$cases/lane_swapped.txt" CHECKS_BUILD="$cases"

    # The lane's list alone with two flops swapped, as after a lane build that the top has not read,
    # a lane list cut short of its inversions, and a missing lane netlist.
    make_case scan_chains_x12 "$python" tests/cases/scan_chains_swapped.py "$lane_chains" "$cases/lane_stale.txt" \
        && expect_failure scan_chains_x12 "^FAIL scan chain levels: chain 0: block segment position 10 is" \
            make -s scan-chains-x12 "${x12_builds[@]}" X12_LANE_CHAINS="$cases/lane_stale.txt" CHECKS_BUILD="$cases"
    expect_failure scan_chains_x12_unparsed "^FAIL scan chain levels: tests/cases/scan_chain_lane_unparsed.txt: line 2: cannot read" \
        make -s scan-chains-x12 "${x12_builds[@]}" X12_LANE_CHAINS=tests/cases/scan_chain_lane_unparsed.txt \
        CHECKS_BUILD="$cases"
    expect_failure scan_shift_x12_missing "^FAIL: scan shift of .*: missing $cases/no_lane.v" \
        make -s scan-shift-x12 "${x12_builds[@]}" X12_LANE_NETLIST="$cases/no_lane.v" CHECKS_BUILD="$cases"

    make_case four_state_x12 "$python" tests/cases/rtl_unreset_valid_flags.py rtl/files_x12.f "$cases/unreset" \
        && expect_failure four_state_x12 "rtl: ERROR.*fec_(valid|sof) is x" \
            make -s four-state-x12 X12_FOUR_STATE_DESIGNS=rtl X12_RTL_FILES="$cases/unreset/files.f" CHECKS_BUILD="$cases"

    # A placed top with lane 3 a row north of its band.
    make_case floorplan_x12 "$python" tests/cases/floorplan_x12_lane_moved.py "$top_build" "$cases/floorplan_x12" \
        && expect_failure floorplan_x12 "^FAIL lanes: lane 3 at y" \
            "$python" scripts/check_floorplan_x12.py "$cases/floorplan_x12" --lane-lef "$lane_build/views/svr_lane_x12.lef"

    # A bump map of 8 by 6 sites, over the plan's allowance.
    make_case bumps_x12 "$python" tests/cases/bump_map_x12_dense.py "$cases/bump_map_dense.txt" \
        && expect_failure bumps_x12 "^FAIL bumps: VDD has 24 bumps, over the 22" \
            "$python" scripts/check_floorplan_x12.py "$top_build" --lane-lef "$lane_build/views/svr_lane_x12.lef" \
            --bump-map "$cases/bump_map_dense.txt"

    # A top run that made no power check.
    make_case power_levels mkdir -p "$cases/power_levels" \
        && make_case power_levels cp tests/cases/release_table_timing_report.json "$cases/power_levels/report.json" \
        && expect_failure power_levels "^FAIL power levels: .*/report.json: no power check in the run" \
            "$python" scripts/power_levels.py --top "$cases/power_levels" --config signoff/santolina_svr_x12.limits.toml \
            --block "$cases/power_levels" --block-cell svr_lane_x12 --copies 12 --plan-pj 10.4 \
            --out "$cases/power_levels/levels.tsv"

    # A copy of the RTL whose twelve-lane top gives lanes 4 and 5 each other's symbols. A swap of their
    # coefficient slices is no such case: the tracker loads one matrix into every lane's slice.
    make_case equiv_x12 mkdir -p "$cases/equiv_x12" \
        && make_case equiv_x12 cp -r rtl "$cases/equiv_x12/" \
        && make_case equiv_x12 patch -s -p1 -d "$cases/equiv_x12" -i "$PWD/tests/cases/x12_lane_data_swapped.patch" \
        && expect_failure equiv_x12 "^FAIL top_release: not equal" \
            make -s equiv-x12 X12_RTL="$cases/equiv_x12/rtl" X12_ONLY=top CHECKS_BUILD="$cases/equiv_x12"

    # Each level's netlist with the A1 and B inputs of one AOI21 or OAI21 gate swapped, in the lane's
    # phase estimator and in the top's output stage. With the first such gate of the top's register
    # port (u_regs._0921_ in the build of commit 6b592c6) the top's proof found no answer in its
    # 900 s, which fails the check without naming the difference.
    make_case equiv_lane_x12 "$python" tests/cases/x12_netlist_pins_swapped.py build/svr_lane_x12/final.v \
            "$cases/lane_x12_pins_swapped.v" --prefix u_lane.u_phase. \
        && expect_failure equiv_lane_x12 "^FAIL lane: not equal" \
            make -s equiv-lane-x12 LANE_X12_NETLIST="$cases/lane_x12_pins_swapped.v" CHECKS_BUILD="$cases"
    make_case equiv_top_x12 "$python" tests/cases/x12_netlist_pins_swapped.py build/santolina_svr_x12/placed.v \
            "$cases/top_x12_pins_swapped.v" --prefix u_out. \
        && expect_failure equiv_top_x12 "^FAIL top: not equal" \
            make -s equiv-top-x12 TOP_X12_NETLIST="$cases/top_x12_pins_swapped.v" CHECKS_BUILD="$cases"
    finish
fi

# LIBRARY AND GDS CHECKS
expect_failure vt_mix "SLVT share over" "$python" scripts/check_vt_mix.py tests/cases/vt_mix_over_limit.v
expect_failure layers "M8|M9" "$python" scripts/check_layers.py "$kit/lef/asap7_tech_1x_201209.lef"
make_case gds_layers "$python" tests/cases/gds_shape_on_m8.py "$cases/shape_on_m8.gds" \
    && expect_failure gds_layers "M8 \\(80/0\\)" \
        "$python" scripts/check_gds_layers.py --kit "$kit" "$cases/shape_on_m8.gds"
make_case gds_lane_layers "$python" tests/cases/gds_lane_shape_on_m6.py "$cases/lane_shape_on_m6.gds" \
    && expect_failure gds_lane_layers "M6 \\(60/0\\)" \
        "$python" scripts/check_lane_gds_layers.py --kit "$kit" "$cases/lane_shape_on_m6.gds"

# ECO MASKS
# A small base GDS and its ECO copies: one more M6 wire fails with M6 held, a wider gate in the
# cell fails as a base layer, and one more M3 wire alone passes and orders the M3 mask.
make_case mask_list "${PYTHON_EXE:-/opt/eda/bin/python3}" tests/cases/masks_changed.py "$cases/masks" \
    && expect_failure mask_list_held "^FAIL held layer M6 \\(60/0\\)" \
        make -s mask-list MASK_BASE="$cases/masks/base.gds" MASK_ECO="$cases/masks/m6_added.gds" \
        MASK_HELD=M6,M7,V5,V6 MASK_OUT="$cases/masks/held" \
    && expect_failure mask_list_base "^FAIL base layer Gate \\(7/0\\)" \
        make -s mask-list MASK_BASE="$cases/masks/base.gds" MASK_ECO="$cases/masks/gate_widened.gds" \
        MASK_HELD=M6,M7,V5,V6 MASK_OUT="$cases/masks/base"
if make -s mask-list MASK_BASE="$cases/masks/base.gds" MASK_ECO="$cases/masks/m3_added.gds" \
    MASK_HELD=M6,M7,V5,V6 MASK_OUT="$cases/masks/m3" > "$cases/mask_list_m3.log" 2>&1 \
    && grep -q '^PASS: .*masks changed: M3$' "$cases/mask_list_m3.log"; then
    echo "passed mask_list on one more M3 wire: $(grep -m1 '^PASS' "$cases/mask_list_m3.log")"
else
    echo "FAIL: mask_list did not pass one more M3 wire as the M3 mask alone (log: $cases/mask_list_m3.log)"
    missed=$((missed + 1))
fi

# LAYOUT CHECKS
make_case flow_result mkdir -p "$cases/flow_result" \
    && make_case flow_result cp tests/cases/flow_result_negative_slack.rpt "$cases/flow_result/place.rpt" \
    && make_case flow_result touch "$cases/flow_result/pending" \
    && expect_failure flow_result "not listed in signoff/pending" \
        "$python" scripts/check_flow_result.py "$cases/flow_result" "$cases/flow_result/pending"

# These take the placed build as their start and change one thing in a copy.
make_case floorplan "$python" tests/cases/floorplan_pin_on_wrong_edge.py "$build" "$cases/floorplan" \
    && expect_failure floorplan "^FAIL pin sides" "$python" scripts/check_floorplan.py "$cases/floorplan"

make_case equiv "$python" tests/cases/netlist_pins_swapped.py "$build/placed.v" "$cases/pins_swapped.v" \
    && expect_failure equiv "^FAIL: equivalence.*not equal" \
        make -s equiv LAST_NETLIST="$cases/pins_swapped.v" CHECKS_BUILD="$cases"

# The chains are stitched again along the clock tree, so the case takes the routed netlist, which
# is copied so that make does not take it for the flow's and rebuild it.
make_case scan_shift "$python" tests/cases/scan_chains_swapped.py "$build/scan_chains.txt" \
    "$cases/chains_swapped.txt" \
    && make_case scan_shift cp "$build/final.v" "$cases/final.v" \
    && expect_failure scan_shift "chain 0 position" \
        make -s scan-shift LAST_NETLIST="$cases/final.v" SCAN_CHAINS="$cases/chains_swapped.txt" \
        CHECKS_BUILD="$cases"

# SPARE CELLS
# A copy of the placed build loses the spare groups at the core's south-west corner, and one spare
# NAND input leaves its tie net for a signal net.
make_case spares "$python" tests/cases/spares_untied_and_out_of_reach.py "$build" "$cases/spares" \
    && expect_failure spares_tie "^FAIL tie-offs: spare_g[0-9]+_nand0 A on net [^ ]+, not the tie net spare_g[0-9]+_" \
        "$python" scripts/check_spares.py "$cases/spares" \
    && expect_failure spares_radius "^FAIL radius [a-z]+: [0-9]+ of [0-9]+ row positions out of reach" \
        "$python" scripts/check_spares.py "$cases/spares"

# Lists of used spares for the placed build: a line of two names, an unknown instance and a logic
# cell, and every inverter of the groups that reach the core's south-west corner.
make_case spares_used "$python" tests/cases/spares_used_lists.py "$build" "$cases/spares_used" \
    && expect_failure spares_used_line "^FAIL inputs: .*two_on_a_line.txt line 2 not parsed" \
        "$python" scripts/check_spares.py "$build" --used "$cases/spares_used/two_on_a_line.txt" \
    && expect_failure spares_used_names "^FAIL used: spare_g[0-9]+_inv0 on line 2 is not an instance.*, not a spare" \
        "$python" scripts/check_spares.py "$build" --used "$cases/spares_used/not_spares.txt" \
    && expect_failure spares_used_radius "^FAIL radius inv: [0-9]+ of [0-9]+ row positions out of reach" \
        "$python" scripts/check_spares.py "$build" --used "$cases/spares_used/corner_inverters.txt"

# RTL CHECKS
make_case four_state "$python" tests/cases/rtl_unreset_valid_flags.py rtl/files.f "$cases/unreset" \
    && expect_failure four_state "rtl: ERROR.*fec_(valid|sof) is x" \
        make -s four-state FOUR_STATE_DESIGNS=rtl RTL_FILES="$cases/unreset/files.f" CHECKS_BUILD="$cases"

# RANDOM START
# The tracker of 1.1, whose flag that holds the schedule checks off until a reset is a flop, fails
# and rtl/ passes. The case keeps all eight seeds, because only seeds 3, 5 and 7 start the reset
# synchronizer so that rst falls at the first edge, on which that flop rises.
make_case random_start cp rtl/files.f "$cases/tracker_flop.f" \
    && make_case random_start sed -i 's|^rtl/svr_tracker.sv$|tests/cases/tracker_reset_seen_flop.sv|' \
        "$cases/tracker_flop.f" \
    && make_case random_start grep -qx tests/cases/tracker_reset_seen_flop.sv "$cases/tracker_flop.f" \
    && expect_failure random_start "assertion failed.*u_tracker\\.g_broadcast_check\\[0\\]\\.broadcast_schedule" \
        make -s random-start RTL_FILES="$cases/tracker_flop.f" CHECKS_BUILD="$cases"
if make -s random-start CHECKS_BUILD="$cases/rtl" > "$cases/random_start_rtl.log" 2>&1; then
    echo "passed random_start on rtl/: $(grep -m1 '^PASS' "$cases/random_start_rtl.log")"
else
    echo "FAIL: random_start failed on rtl/ (log: $cases/random_start_rtl.log)"
    missed=$((missed + 1))
fi

# FEED POINTS
# The configuration loses its first VSS feed point.
make_case power_sources "$python" -c "import sys, re; open(sys.argv[2], 'w').write(re.sub(r'(sources\.VSS = \[\n)[^\n]*\n', r'\1', open(sys.argv[1]).read()))" \
        signoff/santolina_svr.common.toml "$cases/power_sources.toml" \
    && expect_failure power_sources "^FAIL power sources: VSS" \
        "$python" scripts/power_sources.py --build "$build/power_sources.toml" --config "$cases/power_sources.toml"

# SLACK CORRELATION
# One endpoint reads 15.5 ps lower in the flow than in sign-off.
expect_failure compare_slack "^FAIL setup: g_lane\\[3\\].*product_low_q\\[14\\]" \
    "$python" scripts/compare_slack.py --setup tests/cases/slack_flow_endpoints.txt \
    --signoff-setup tests/cases/slack_signoff_endpoints.tsv

# PIN FILES AND VIEWS
make_case floorplan_pins "$python" tests/cases/floorplan_pins_swapped.py "$build" "$cases/floorplan_pins" \
    && expect_failure floorplan_pins "^FAIL pin files.*against the order of pins_west.txt" \
        "$python" scripts/check_floorplan.py "$cases/floorplan_pins"

make_case views "$python" tests/cases/views_liberty_pin_removed.py "$build" "$cases/views" \
    && expect_failure views "^FAIL slow Liberty ports.*stk_data as bits 1 to 167" \
        "$python" scripts/check_views.py "$cases/views"

# The fast Liberty written from the slow one, as a session with both corners loaded gives it.
make_case views_corners "$python" tests/cases/views_fast_from_slow.py "$build" "$cases/views_corners" \
    && expect_failure views_corners "^FAIL corner order: [0-9]+ port arcs not below the slow view's: fec_" \
        "$python" scripts/check_views.py "$cases/views_corners"

# The level above reads a copy of the views whose slow Liberty lost the setup and hold arcs of
# stk_data[5], and one whose abstract covers every signal pin with an obstruction on its layer.
make_case top_read "$python" tests/cases/top_read_stk_arcs_removed.py "$build" "$cases/top_read" \
    && expect_failure top_read "^FAIL slow ports constrained: .*without a setup or hold check: stk_data\\[5\\]" \
        make -s -o views check-top-read FLOW_BUILD="$build" TOP_READ_VIEWS="$cases/top_read/views" \
        TOP_READ_OUT="$cases/top_read/out"
make_case top_read_pins "$python" tests/cases/top_read_pins_covered.py "$build" "$cases/top_read_pins" \
    && expect_failure top_read_pins "^FAIL pin access: .*DRT-0073" \
        make -s -o views check-top-read FLOW_BUILD="$build" TOP_READ_VIEWS="$cases/top_read_pins/views" \
        TOP_READ_OUT="$cases/top_read_pins/out"

# A sign-off folder whose SPEF holds one net of 1 pF and whose setup WNS at SS is 200 ps.
expect_failure views_signoff "^FAIL extraction against sign-off: .* [+-][0-9.]+% \\(limit 3%\\)" \
    "$python" scripts/check_views.py "$build" --signoff tests/cases/views_signoff_far

# The func SDC view is swapped for one that sources a file the reader lacks.
make_case sdc_views mkdir -p "$cases/sdc_views/views" \
    && make_case sdc_views ln -sf "$(realpath "$build")"/views/{santolina_svr.v,santolina_svr_slow.spef,santolina_svr_fast.spef,santolina_svr_shift.sdc} \
        "$cases/sdc_views/views/" \
    && make_case sdc_views cp tests/cases/views_sdc_sources_missing.sdc "$cases/sdc_views/views/santolina_svr_func.sdc" \
    && expect_failure sdc_views "^FAIL func slow session: sdc: .*couldn't read file \"/opt/signoff/missing/sdc.tcl\"" \
        "$python" scripts/check_sdc_views.py "$cases/sdc_views"

# POWER AND CLOCK GATING
# A power table without its total column, and a register whose clock net has no driver.
expect_failure power_groups "^FAIL power_groups: .*no column total_w" \
    "$python" scripts/power_groups.py --power tests/cases/power_instances_no_total.tsv \
    --netlist tests/cases/clock_gating_clock_undriven.v --lef "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef"
expect_failure clock_gating "^FAIL clock_gating: the clock of u_out.q_reg\\[2\\] leads nowhere" \
    "$python" scripts/clock_gating.py tests/cases/clock_gating_clock_undriven.v
# A workload activity of the clock-gating case netlist without the ENA line of its gate. Gates are
# read before registers, so the undriven register clock of that netlist is not reached.
expect_failure gate_efficiency "^FAIL gate_efficiency: clock gate u_gate\\.u_cell .*no activity line for ENA" \
    "$python" scripts/gate_efficiency.py tests/cases/clock_gating_clock_undriven.v \
    tests/cases/gate_efficiency_enable_missing.tcl
expect_failure clock_tree "^FAIL clock_tree: the clock of u_out.q_reg\\[2\\] leads nowhere" \
    "$python" scripts/clock_tree.py tests/cases/clock_gating_clock_undriven.v
# A gate whose enable a tie cell holds high, in front of an output register that loads every cycle.
expect_failure clock_gating_tied "^FAIL clock_gating: clock gate u_ring.u_out_gate.u_cell has its enable tied" \
    "$python" scripts/clock_gating.py tests/cases/clock_gating_enable_tied.v

# A simulator's activity that lacks the net of one inverter's output.
expect_failure saif_pin_activity "^FAIL pin activity: 1 pins on nets without activity.*u2/Y on c" \
    "$python" scripts/saif_pin_activity.py --saif tests/cases/saif_net_missing.saif --scope tb.dut \
    --netlist tests/cases/vt_mix_over_limit.v --out "$cases/saif_net_missing_pins.txt"

# FRAMES COUNTER
# Copies of the RTL whose FRAMES counter wraps at 0xFFFFFFFF, whose counters' clock gate misses
# the core reset, and whose FRAMES stops at 0xFFFF as in release 1.0, under the counter test and
# the wrap run.
make_case frames_counter mkdir -p "$cases/frames_counter" \
    && make_case frames_counter cp -r rtl "$cases/frames_counter/" \
    && make_case frames_counter patch -s -p1 -d "$cases/frames_counter" -i "$PWD/tests/cases/frames_counter_wraps.patch" \
    && expect_failure frames_counter "^ERROR.*FRAMES left its top ffffffff" \
        make -s frames-counter FRAMES_COUNTER_RTL="$cases/frames_counter/rtl" CHECKS_BUILD="$cases"
make_case frames_gate mkdir -p "$cases/frames_gate" \
    && make_case frames_gate cp -r rtl "$cases/frames_gate/" \
    && make_case frames_gate patch -s -p1 -d "$cases/frames_gate" -i "$PWD/tests/cases/frames_count_gate_without_reset.patch" \
    && expect_failure frames_gate "^ERROR.*after a core reset" \
        make -s frames-counter FRAMES_COUNTER_RTL="$cases/frames_gate/rtl" CHECKS_BUILD="$cases/frames_gate"
make_case frames_wrap mkdir -p "$cases/frames_wrap" \
    && make_case frames_wrap cp -r rtl "$cases/frames_wrap/" \
    && make_case frames_wrap patch -s -p1 -d "$cases/frames_wrap" -i "$PWD/tests/cases/frames_counter_stops_at_16_bits.patch" \
    && make_case frames_wrap sed -i "s|^rtl/|$cases/frames_wrap/rtl/|" "$cases/frames_wrap/rtl/files.f" \
    && expect_failure frames_wrap "^ERROR.*core register 10 reads 0000ffff" \
        make -s frames-wrap FRAMES_WRAP_FILES="$cases/frames_wrap/rtl/files.f" CHECKS_BUILD="$cases"

# STATUS MUTANTS
# STOPPED written in an equivalent form is a mutant that no run can kill.
expect_failure status_mutants "^FAIL: status mutants: 1 of 1 survived: status_mutant_equivalent" \
    bash scripts/status_mutants.sh --out "$cases/status_mutants" tests/cases/status_mutant_equivalent.patch

# RING MUTANTS
# The turn of the delay ring written with shifts is a mutant that no run can kill.
expect_failure ring_mutants "^FAIL: ring mutants: 1 of 1 survived: ring_mutant_equivalent" \
    bash scripts/ring_mutants.sh --out "$cases/ring_mutants" tests/cases/ring_mutant_equivalent.patch

# RELEASE TABLE
# A timing-only sign-off folder whose endpoint table holds a slack line cut short, and one whose
# report names the slack check but that holds no endpoint table.
make_case release_table mkdir -p "$cases/release_table/unparsed/timing/func/SS" "$cases/release_table/missing" \
    && make_case release_table cp tests/cases/release_table_unparsed_slack.tsv \
        "$cases/release_table/unparsed/timing/func/SS/sta.tsv" \
    && make_case release_table cp tests/cases/release_table_timing_report.json "$cases/release_table/unparsed/report.json" \
    && make_case release_table cp tests/cases/release_table_timing_report.json "$cases/release_table/missing/report.json" \
    && expect_failure release_table_unparsed "^FAIL release_table: .*/timing/func/SS/sta.tsv:6: cannot parse the slack line" \
        "$python" scripts/release_table.py --column case --build "$build" --signoff "$cases/release_table/unparsed" \
    && expect_failure release_table_missing "^FAIL release_table: .*/timing/func/SS/sta.tsv: missing, though the run made its slack check" \
        "$python" scripts/release_table.py --column case --build "$build" --signoff "$cases/release_table/missing"

# SDC PERIOD
# The functional SDC read without the speed grade's period, which it must refuse rather than take
# one of its own.
expect_failure sdc_period "CORE_PERIOD_PS is not set" env -u CORE_PERIOD_PS tclsh constraints/func.sdc

# FRAME BUFFER MUTANTS
# The SRAM gate's enable written in an equivalent form is a mutant that no run can kill.
expect_failure frame_buffer_mutants "^FAIL: frame buffer mutants: 1 of 1 survived: frame_buffer_mutant_equivalent" \
    bash scripts/frame_buffer_mutants.sh --out "$cases/frame_buffer_mutants" tests/cases/frame_buffer_mutant_equivalent.patch

# LANE FRONT
# A copy of the RTL whose rotated gate opens a cycle late, and a release 1.3 commit that the clone
# does not hold.
make_case lane_front mkdir -p "$cases/lane_front" \
    && make_case lane_front cp -r rtl "$cases/lane_front/" \
    && make_case lane_front patch -s -p1 -d "$cases/lane_front" -i "$PWD/tests/ring_mutants/lane_front_rotated_gate_late.patch" \
    && expect_failure lane_front "^ERROR cycle [0-9]+: rot .* with valid3, release 1.3 gives" \
        make -s lane-front LANE_FRONT_RTL="$cases/lane_front/rtl" CHECKS_BUILD="$cases"
expect_failure lane_front_base "^FAIL: lane front test: commit 0000000 or its rtl/svr_lane_front.sv is missing" \
    make -s lane-front LANE_FRONT_BASE=0000000 CHECKS_BUILD="$cases/lane_front_base"

# LANE COUNTS
# A copy of the RTL whose window reads its past ring a cycle early, and a release 1.3 commit that
# the clone does not hold.
make_case lane_counts mkdir -p "$cases/lane_counts" \
    && make_case lane_counts cp -r rtl "$cases/lane_counts/" \
    && make_case lane_counts patch -s -p1 -d "$cases/lane_counts" -i "$PWD/tests/cases/window_past_ring_read_ahead.patch" \
    && expect_failure lane_counts "^ERROR lanes [0-9]+ cycle [0-9]+: window_sum of lane [0-9]+ [0-9a-f]+, release 1.3 gives [0-9a-f]+" \
        make -s lane-counts LANE_COUNTS_RTL="$cases/lane_counts/rtl" CHECKS_BUILD="$cases"
expect_failure lane_counts_base "^FAIL: lane counts test: commit 0000000 or its rtl/svr_phase_lane.sv is missing" \
    make -s lane-counts LANE_COUNTS_BASE=0000000 CHECKS_BUILD="$cases/lane_counts_base"

# RELEASE EQUIVALENCE
# A copy of the RTL whose register core clears the counts through an OR in place of the AND.
make_case equiv_release mkdir -p "$cases/equiv_release" \
    && make_case equiv_release cp -r rtl "$cases/equiv_release/" \
    && make_case equiv_release patch -s -p1 -d "$cases/equiv_release" -i "$PWD/tests/cases/register_core_clear_counts_or.patch" \
    && expect_failure equiv_release "^FAIL svr_register_core: not equal" \
        make -s equiv-release RELEASE_RTL="$cases/equiv_release/rtl" RELEASE_UNITS=svr_register_core \
        CHECKS_BUILD="$cases/equiv_release"

# ENDPOINTS BEFORE AND AFTER AN ECO
# Tables without a slack row are refused.
make_case endpoints mkdir -p "$cases/endpoints/timing/func/SS" "$cases/endpoints/timing/shift/SS" \
        "$cases/endpoints/timing/func/FF" "$cases/endpoints/timing/shift/FF" \
    && make_case endpoints touch "$cases/endpoints/timing/func/SS/sta.tsv" "$cases/endpoints/timing/shift/SS/sta.tsv" \
        "$cases/endpoints/timing/func/FF/sta.tsv" "$cases/endpoints/timing/shift/FF/sta.tsv" \
    && expect_failure endpoints "^FAIL setup at SS: .*no slack rows" \
        "$python" scripts/compare_endpoints.py --before "$cases/endpoints" --after "$cases/endpoints"

# TWELVE-LANE TOP ACROSS LEVELS
# Flat timing reports with negative setup, with a missing hold section and with a line cut short,
# and flat clock reports whose stream port registers stand too far off the mean.
make_case flat_reports "$python" tests/cases/flat_reports_x12.py "$cases/flat_x12" \
    && expect_failure flat_timing_negative "^FAIL flat timing: setup at SS in func: WNS -3.2 ps" \
        "$python" scripts/check_flat_x12.py timing --reports "$cases/flat_x12/negative" \
    && expect_failure flat_timing_missing "^FAIL flat timing: .*flat_shift_fast.rpt: no hold slack with the joint term off" \
        "$python" scripts/check_flat_x12.py timing --reports "$cases/flat_x12/missing" \
    && expect_failure flat_timing_unparsed "^FAIL flat timing: .*flat_func_fast.rpt:14: unparsed line" \
        "$python" scripts/check_flat_x12.py timing --reports "$cases/flat_x12/unparsed" \
    && expect_failure flat_clock "^FAIL flat clock: stk registers of clk at SS stand \\+41.0 ps off the mean" \
        "$python" scripts/check_flat_x12.py clock --reports "$cases/flat_x12/clock"

# Lane copy 7 over 3% of VDD with the lane's own drop, and a lane folder without its VSS voltages.
make_case ir_sum "$python" tests/cases/ir_sum_drops.py "$cases/ir_sum" \
    && expect_failure ir_sum "^FAIL ir_sum: lane copy 7 VDD in all 3.071% over 3.0%" \
        "$python" scripts/ir_sum_x12.py --top-ir "$cases/ir_sum/top/ir" --lane-ir "$cases/ir_sum/lane/ir" \
    && expect_failure ir_sum_missing "^FAIL ir_sum: cannot read .*missing/ir/VSS.voltage.csv" \
        "$python" scripts/ir_sum_x12.py --top-ir "$cases/ir_sum/top/ir" --lane-ir "$cases/ir_sum/missing/ir"

# A top of LVT cells alone whose eight block copies, each half SLVT, take the design over the limit,
# and a block copy whose clock pin is on an undriven net. The second netlist serves as its own
# block, since only the copy's clock is at fault.
expect_failure vt_mix_block "SLVT share over" \
    "$python" scripts/check_vt_mix.py tests/cases/vt_mix_block_copies.v --block t=tests/cases/vt_mix_over_limit.v
expect_failure clock_gating_block "^FAIL clock_gating: the clock of g_lane\\[0\\].u_lane leads nowhere" \
    "$python" scripts/clock_gating.py tests/cases/clock_gating_block_clock_undriven.v \
    --block svr_lane_x12=tests/cases/clock_gating_block_clock_undriven.v

finish
