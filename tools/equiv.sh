#!/usr/bin/env bash
set -u

netlist=""
stages=""
file_list=""
out=""
libs=()
budget=900
renames=""
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --files) file_list=$2; shift 2 ;;
        --lib) libs+=("$(realpath "$2")"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --rename) renames=$2; shift 2 ;;
        *) echo "FAIL: equivalence: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}

fail() {
    echo "FAIL: equivalence of $netlist with the RTL: $*"
    exit 1
}

# INPUTS
[ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$file_list" ] && [ -n "$out" ] && [ ${#libs[@]} -gt 0 ] \
    || fail "usage: tools/equiv.sh --netlist V --stages DIR --files F --lib L.. --out DIR"
for file in "$netlist" "$file_list" "$stages/hints.lec" "${libs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
sources=$(sed -e 's|//.*||' -e 's|#.*||' "$file_list")
for file in $sources; do
    [ -f "$file" ] || fail "missing $file of $file_list"
done

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real path of the output folder with its inputs in in/.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
start=$(date +%s)

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top santolina_svr "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; fail "the reference could not be written"; }

# Names and the removed scan_out are expected. The x of arms that assign nothing is why the job
# takes golden_x: dont_care. A case equality (===) is read as == and is printed for review, as
# the x is. Any other finding stops the check.
findings="$work/in/findings.txt"
grep -E '^(x|case_equality) ' "$findings" | sed 's/^/note: reference finding /'
unexpected=$(grep -Ev '^(wire|memory|module|file|x|case_equality) |^warning the output scan_out is left out' "$findings")
[ -z "$unexpected" ] || { echo "$unexpected" | head -5; fail "unexpected findings in the reference"; }

# NETLIST
# An ECO's spare flops keep their spare names in the layout. The copy takes the names of the
# registers they hold, so that the checker can pair them; a name changes no function.
rename_args=()
if [ -n "$renames" ]; then
    [ -f "$renames" ] || fail "missing $renames"
    rename_args=(--rename-instances "$renames")
fi
"$python" scripts/netlist_copy.py "$netlist" "$work/in/net.v" --remove-port scan_out "${rename_args[@]}" \
    || fail "no copy of the netlist"
cp -r "$stages" "$work/in/stages"

# JOB
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'santolina_svr'
verilog_design2_top: 'santolina_svr'
liberty_files: [${liberty%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# RUN
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 | cut -c1-200)
case $status in
    0) ;;
    1) reason="not equal" ;;
    2) reason="no answer within $budget s" ;;
    *) reason="the check could not run" ;;
esac
if [ $status -ne 0 ]; then
    grep -E 'diagnosis|Found difference' "$work/eqcheck.out" | head -8
    fail "$reason (exit $status after $seconds s, log: $work/eqcheck.out)"
fi
case $verdict in
    "Verdict: EQUIVALENT"*) ;;
    *) fail "exit 0 without an equivalent verdict (log: $work/eqcheck.out)" ;;
esac
echo "PASS: $netlist equals the RTL with scan_en at 0 and scan_out left out, in $seconds s"
