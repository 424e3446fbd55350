#!/usr/bin/env bash
set -u

netlist=""
chains=""
file_list=""
out=""
libs=()
plusargs=""
blocks=()
top=santolina_svr
lanes=6
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --files) file_list=$2; shift 2 ;;
        --lib) libs+=(--liberty "$2"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --plusargs) plusargs=$2; shift 2 ;;
        --block) blocks+=("$2"); shift 2 ;;
        --top) top=$2; shift 2 ;;
        --lanes) lanes=$2; shift 2 ;;
        *) echo "FAIL: scan shift: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}

fail() {
    echo "FAIL: scan shift of $netlist: $*"
    exit 1
}

# INPUTS
[ -n "$netlist" ] && [ -n "$chains" ] && [ -n "$file_list" ] && [ -n "$out" ] && [ ${#libs[@]} -gt 0 ] \
    || fail "usage: tools/scan_shift.sh --netlist V [--block V..] --chains TXT --files F --lib L.. [--top NAME --lanes N] --out DIR"
for file in "$netlist" "${blocks[@]}" "$chains" "$file_list" sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v; do
    [ -f "$file" ] || fail "missing $file"
done
sources=$(sed -e 's|//.*||' -e 's|#.*||' "$file_list")
for file in $sources; do
    [ -f "$file" ] || fail "missing $file of $file_list"
done
mkdir -p "$out"
start=$(date +%s)

# MODELS AND CHAINS
# A hardened block's module is renamed in its copy and in the top's, as the RTL has a module of that name.
copies=()
renames=()
index=0
for block in "${blocks[@]}"; do
    module=$(sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "$block")
    [ "$(echo "$module" | wc -w)" -eq 1 ] || fail "$block holds no single module"
    "$python" scripts/netlist_copy.py "$block" "$out/block_$index.v" --rename-top "${module}_netlist" \
        || fail "no copy of $block"
    copies+=("$out/block_$index.v")
    renames+=(--rename-cell "$module=${module}_netlist")
    index=$((index + 1))
done
"$python" scripts/netlist_copy.py "$netlist" "$out/netlist.v" --rename-top "${top}_netlist" "${renames[@]}" \
    || fail "no copy of the netlist"
models=()
for copy in "${copies[@]}"; do
    models+=(--netlist "$copy" --have "$copy")
done
"$python" scripts/make_cell_models.py --netlist "$out/netlist.v" "${models[@]}" "${libs[@]}" \
    --have sim/cells/ICGx1_ASAP7_75t_L.sv --have sim/fakeram7_256x32.v --out "$out/cells.v" \
    || fail "no cell models"
"$python" scripts/scan_chain_include.py "$chains" "$out/scan_chains.svh" || fail "cannot read $chains"

# BUILD
rm -rf "$out/obj"
timeout 900 poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" \
    -DSVR_TOP="$top" -DSVR_NETLIST="${top}_netlist" -DSVR_LANES="$lanes" \
    "$out/cells.v" sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v "$out/netlist.v" "${copies[@]}" $sources \
    tests/scan_shift_tb.sv > "$out/build.log" 2>&1 \
    || { tail -10 "$out/build.log"; fail "the testbench did not build (log: $out/build.log)"; }
built=$(date +%s)

# RUN
# Flops and memories start at random values, as after power-up.
(cd "$out" && timeout 600 ./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 $plusargs) > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^(ERROR|NOTE)' "$out/run.log" | head -30
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/run.log"; then
    fail "exit $status, $(grep -E '^SCAN SHIFT' "$out/run.log" || echo 'no result') (log: $out/run.log)"
fi
echo "PASS: $netlist shifts through every chain of $chains and then runs with the RTL," \
    "built in $((built - start)) s and run in $((finished - built)) s"
