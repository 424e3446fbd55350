#!/usr/bin/env bash
set -u

file_list=""
netlists=()
out=""
libs=()
top=santolina_svr
lanes=6
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) file_list=$2; shift 2 ;;
        --netlist) netlists+=("$2"); shift 2 ;;
        --lib) libs+=(--liberty "$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --lanes) lanes=$2; shift 2 ;;
        *) echo "FAIL: four-state reset: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}

fail() {
    echo "FAIL: four-state reset: $*"
    exit 1
}

[ -n "$out" ] && { [ -n "$file_list" ] || [ ${#netlists[@]} -gt 0 ]; } \
    || fail "usage: tools/four_state.sh [--rtl F] [--netlist V.. --lib L..] [--top NAME --lanes N] --out DIR"
for file in sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v tests/four_state_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Runs the testbench from X on one design, given as a list of its files. The RTL's assertions are
# left out because they see an unknown reset before the synchronizer has been reset.
run() {
    local name=$1 list=$2 start status
    start=$(date +%s)
    timeout 600 poppy sim -f "$list" --top four_state_tb --seed 1 --timescale 1ns/1ps -nospecify --no-assert \
        -DSVR_TOP="$top" -DSVR_LANES="$lanes" > "$out/$name.log" 2>&1
    status=$?
    grep -E '^(ERROR|NOTE)' "$out/$name.log" | head -12 | sed "s/^/$name: /"
    if [ $status -ne 0 ] || ! grep -q '^FOUR STATE PASS' "$out/$name.log"; then
        echo "FAIL: four-state reset of the $name: exit $status (log: $out/$name.log)"
        return 1
    fi
    echo "PASS: four-state reset of the $name, in $(( $(date +%s) - start )) s"
}

failed=0

# RTL
if [ -n "$file_list" ]; then
    [ -f "$file_list" ] || fail "missing $file_list"
    sources=$(sed -e 's|//.*||' -e 's|#.*||' "$file_list")
    for file in $sources; do
        [ -f "$file" ] || fail "missing $file of $file_list"
    done
    printf '%s\n' $sources sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v tests/four_state_tb.sv \
        > "$out/rtl.f"
    run rtl "$out/rtl.f" || failed=1
fi

# NETLIST
# A hardened block's netlist comes after the top's, and its module is no cell to be modelled.
if [ ${#netlists[@]} -gt 0 ]; then
    models=()
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || fail "missing $netlist"
        models+=(--netlist "$netlist")
        [ "$netlist" = "${netlists[0]}" ] || models+=(--have "$netlist")
    done
    [ ${#libs[@]} -gt 0 ] || fail "no libraries for the cell models"
    "$python" scripts/make_cell_models.py "${models[@]}" "${libs[@]}" \
        --have sim/cells/ICGx1_ASAP7_75t_L.sv --have sim/fakeram7_256x32.v --out "$out/cells.v" \
        || fail "no cell models"
    printf '%s\n' "$out/cells.v" sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v "${netlists[@]}" \
        tests/four_state_tb.sv > "$out/netlist.f"
    run netlist "$out/netlist.f" || failed=1
fi

[ $failed -eq 0 ] || exit 1
