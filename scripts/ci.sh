#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

ci_dir=build/ci
mkdir -p "$ci_dir"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $ci_dir/$name.log)"
        tail -n 25 "$ci_dir/$name.log"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$ci_dir/$name.log" 2>&1
    record "$name" $?
}

# A step in the background leaves its exit status in a file, which collect records.
background=""
background_step() {
    local name=$1
    shift
    ( "$@" > "$ci_dir/$name.log" 2>&1; echo $? > "$ci_dir/$name.status" ) &
    background="$background $name:$!"
}

# collect_one NAME records one background step now, and collect leaves it out.
collect_one() {
    local entry kept=""
    for entry in $background; do
        if [ "${entry%%:*}" = "$1" ]; then
            wait "${entry#*:}"
            record "$1" "$(cat "$ci_dir/$1.status" 2>/dev/null || echo 1)"
        else
            kept="$kept $entry"
        fi
    done
    background=$kept
}

collect() {
    local entry
    for entry in $background; do
        wait "${entry#*:}"
        record "${entry%%:*}" "$(cat "$ci_dir/${entry%%:*}.status" 2>/dev/null || echo 1)"
    done
}

# FUNCTION, IN THE BACKGROUND
# The bench, its mutants and the design rules run beside the layout, each with its own folder, and
# so do the counter, random-start and FRAMES wrap runs on the RTL, the unit tests of the delay ring,
# frame buffer, lane front and lane counts, the frame buffer mutants, and the proof of the units that release 1.4 shares.
background_step function make -s SIGNOFF_ARGS="--out $ci_dir/function" function-ci
background_step rtl_tests make -s CHECKS_BUILD=$ci_dir/rtl_tests frames-counter random-start frames-wrap
background_step unit_tests make -s CHECKS_BUILD=$ci_dir/unit_tests delay-ring frame-buffer-unit lane-front lane-counts
background_step release_equivalence make -s CHECKS_BUILD=$ci_dir/release_equivalence equiv-release
background_step status_mutants make -s CHECKS_BUILD=$ci_dir/rtl_tests status-mutants ring-mutants frame-buffer-mutants

# TWELVE-LANE DERIVATIVE, IN THE BACKGROUND
# Its function, equivalence, and both levels through detailed routing with their early sign-off,
# one after the other (scripts/ci_x12.sh).
background_step x12 bash scripts/ci_x12.sh "$ci_dir"

# LAYOUT AT FULL SIZE
# Through detailed routing and the GDS. The early sign-off judges the placed design beside the
# routing, the other checks the routed one.
step layout make -s place
if [ -f build/santolina_svr/placed.def ]; then
    # -o keeps the background make off the stage stamps, which the routing step rewrites.
    background_step early make -s -o build/santolina_svr/placed.def SIGNOFF_ARGS="--out $ci_dir/early" early
    step floorplan make -s check-floorplan
    step spares make -s check-spares
    step routing make -s cts route eco gds views
fi
if [ -f build/santolina_svr/final.v ]; then
    final=build/santolina_svr/final.v
    step flow_result python3 scripts/check_flow_result.py build/santolina_svr signoff/pending
    step vt_mix python3 scripts/check_vt_mix.py "$final"
    step views make -s CHECK_VIEWS_ARGS=--without-signoff check-views
    step top_read make -s check-top-read
    background_step netlist_checks make -s -o "$final" equiv scan-shift four-state LAST_NETLIST="$final"
fi

# OWN CHECKS ON THEIR FAILING CASES
# The layout cases start from the placed builds of both lines, so they wait for the derivative's.
collect_one x12
step selftest make -s selftest

# COLLECT
collect

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
