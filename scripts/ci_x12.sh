#!/usr/bin/env bash
# Steps of the twelve-lane derivative for CI, run one after the other beside the main line's.
set -u
cd "$(dirname "$0")/.."

ci_dir=${1:-build/ci}/x12
mkdir -p "$ci_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    if "$@" > "$ci_dir/$name.log" 2>&1; then
        echo "PASS x12_$name"
        passed=$((passed + 1))
    else
        echo "FAIL x12_$name (log: $ci_dir/$name.log)"
        tail -n 25 "$ci_dir/$name.log"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# FUNCTION
step function signoff run signoff/santolina_svr_x12.toml --only lock,design,bench --out "$ci_dir/function"
step lane_function signoff run signoff/svr_lane_x12.toml --only lock,design --out "$ci_dir/lane_function"
step equivalence make -s CHECKS_BUILD="$ci_dir/checks" equiv-x12
step frame_buffer_mutants make -s CHECKS_BUILD="$ci_dir/checks" frame-buffer-mutants-x12

# LANE, THEN TOP, THROUGH DETAILED ROUTING
step lane_layout make -s lane-eco lane-gds lane-views
if [ -f build/svr_lane_x12/placed.def ]; then
    step lane_early signoff run signoff/svr_lane_x12.toml --early build/svr_lane_x12/placed.def --out "$ci_dir/lane_early"
fi
if [ -f build/svr_lane_x12/final.v ]; then
    step lane_flow_result python3 scripts/check_flow_result.py build/svr_lane_x12 signoff/pending
    step lane_netlist make -s CHECKS_BUILD="$ci_dir/checks" equiv-lane-x12
fi
step top_layout make -s x12-eco x12-gds x12-views
if [ -f build/santolina_svr_x12/placed.def ]; then
    step top_early signoff run signoff/santolina_svr_x12.toml --early build/santolina_svr_x12/placed.def --out "$ci_dir/top_early"
fi
if [ -f build/santolina_svr_x12/final.v ]; then
    step top_flow_result python3 scripts/check_flow_result.py build/santolina_svr_x12 signoff/pending
    step top_floorplan make -s check-floorplan-x12
    step top_netlist make -s CHECKS_BUILD="$ci_dir/checks" equiv-top-x12
fi

# ACROSS THE LEVELS
if [ -f build/svr_lane_x12/final.v ] && [ -f build/santolina_svr_x12/final.v ]; then
    step flat make -s FLAT_OUT="$ci_dir/flat" flat-timing-x12 flat-clock-x12 vt-mix-x12 clock-gating-x12
    step scan_shift make -s CHECKS_BUILD="$ci_dir/checks" scan-shift-x12 four-state-x12
    step selftest bash scripts/selftest.sh x12
fi

echo
[ -n "$failures" ] && echo "x12 failed:$failures"
echo "x12: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
