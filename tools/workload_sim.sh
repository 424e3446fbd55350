#!/usr/bin/env bash
set -u

files=""
out=""
scope=""
sdf=""
from_ns=0
plusargs=()
defines=()
while [ $# -gt 0 ]; do
    case $1 in
        --files) files=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --scope) scope=$2; shift 2 ;;
        --sdf) sdf=$2; shift 2 ;;
        --from-ns) from_ns=$2; shift 2 ;;
        --define) defines+=(-D "$2"); shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        *) echo "FAIL: workload run: unknown option $1"; exit 2 ;;
    esac
done

# Exit 0 is a run that passed the bench, 1 one that ran to its end and failed it, and 2 one that
# could not run or wrote no activity.
fail() {
    echo "FAIL: workload run: $*"
    exit 2
}

[ -n "$files" ] && [ -n "$out" ] && [ -n "$scope" ] \
    || fail "usage: tools/workload_sim.sh --files F --out DIR --scope PATH [--sdf F] [--from-ns T] [--define N=V].. [+PLUSARG]..."
[ -f "$files" ] || fail "missing $files"
[[ $from_ns =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--from-ns takes a time in ns, not $from_ns"
mkdir -p "$out"
rm -f "$out/activity.saif" "$out/violations.txt"
name=zero-delay

# The activity start counts in ticks of the 1 ps precision.
from_ticks=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')

# Flops and clock gates start from random values drawn from one seed, the same in every run.
# Timing checks only report, so that a violation turns no flop unknown, and the report holds
# each one.
timing=()
if [ -n "$sdf" ]; then
    [ -f "$sdf" ] || fail "missing $sdf"
    name=timed
    timing=(-sdf "max:$scope=$sdf" -sdf_mtm max -sdf_macro fakeram7_256x32 -tchk_report "$out/violations.txt")
fi

start=$(date +%s)
timeout 3600 poppy sim -f "$files" --top santolina_svr_tb --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 \
    -initreg random:1 "${defines[@]}" "${timing[@]}" \
    --activity "$out/activity.saif" --activity-scope "$scope" --activity-from "$from_ticks" \
    "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^\[sdf\]' "$out/run.log" | cut -c1-200 | sed "s/^/$name: /"
grep -E '^(ERROR|SUMMARY|BENCH)' "$out/run.log" | head -8 | cut -c1-200 | sed "s/^/$name: /"
if [ -n "$sdf" ]; then
    [ -f "$out/violations.txt" ] || fail "$name run wrote no timing check report (log: $out/run.log)"
    checks=$(awk -F'\t' 'NR > 1' "$out/violations.txt" | wc -l)
    late=$(awk -F'\t' 'NR > 1 && $1 > 2000' "$out/violations.txt" | wc -l)
    echo "$name: timing checks: $checks violations, $late of them after 2 ns"
fi

[ $status -eq 0 ] || fail "$name run exit $status after $seconds s (log: $out/run.log)"
[ -s "$out/activity.saif" ] || fail "$name run wrote no activity (log: $out/run.log)"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "$name run printed no BENCH line (log: $out/run.log)"
if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$out/run.log"; then
    echo "PASS: $name workload run, BENCH PASS, in $seconds s"
    exit 0
fi
echo "FAIL: $name workload run, ${verdict:0:160}, in $seconds s (log: $out/run.log)"
exit 1
