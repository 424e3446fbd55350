#!/usr/bin/env bash
set -u

file_list=""
out=""
seeds=8
test_name=workload
testbench=tb/santolina_svr_tb.sv
model=model
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) file_list=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --test) test_name=$2; shift 2 ;;
        --bench) testbench=$2; shift 2 ;;
        --model) model=$2; shift 2 ;;
        *) echo "FAIL: random start: unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL: random start: $*"
    exit 1
}

[ -n "$file_list" ] && [ -n "$out" ] || fail "usage: tools/random_start.sh --rtl F --out DIR [--seeds N] [--test NAME] [--bench TB] [--model DIR]"
[[ $seeds =~ ^[1-9][0-9]*$ ]] || fail "--seeds takes a positive count, not $seeds"
[ -f "$file_list" ] || fail "missing $file_list"
bench="sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v $model/svr_channel_pkg.sv $model/santolina_svr_model.sv
    $testbench"
sources=$(sed -e 's|//.*||' -e 's|#.*||' "$file_list")
[ -n "$sources" ] || fail "no sources in $file_list"
for file in $sources $bench; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
printf '%s\n' $sources $bench > "$out/files.f"

# Every flop and memory word of santolina_svr starts at a value drawn from the seed, while the bench
# and the model start as written. The bench holds rst_n low from time 0 and checks the outputs
# against the model. Assertions stay on.
failed=0
start=$(date +%s)
for seed in $(seq 1 "$seeds"); do
    log=$out/seed_$seed.log
    timeout 300 poppy sim -f "$out/files.f" --top santolina_svr_tb --seed 1 --timescale 1ns/1ps --threads 4 \
        --two-state=random:"$seed" --two-state-module santolina_svr +test="$test_name" > "$log" 2>&1
    status=$?
    assertions=$(grep -c 'ProcAssertFail' "$log")
    grep -A1 'ProcAssertFail' "$log" | grep -o 'Time: .*' | head -4 | sed "s/^/seed $seed: assertion failed, /"
    grep -E '^(ERROR [0-9]|BENCH FAIL)' "$log" | head -4 | sed "s/^/seed $seed: /"
    if [ $status -ne 0 ] || [ "$assertions" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" \
        || grep -q '^BENCH FAIL' "$log"; then
        echo "FAIL: random start $seed, exit $status, $assertions failed assertions (log: $log)"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of $seeds random starts failed"
echo "PASS: random start, $seeds seeds of +test=$test_name, in $(( $(date +%s) - start )) s"
