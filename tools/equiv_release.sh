#!/usr/bin/env bash
set -u

base=""
changed_units=""
rtl_dir=""
out=""
libs=()
only=""
budget=900
mends=()
while [ $# -gt 0 ]; do
    case $1 in
        --base) base=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --lib) libs+=("$(realpath "$2")"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --only) only=$2; shift 2 ;;
        --changed) changed_units=$2; shift 2 ;;
        --mend) mends+=("$2"); shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        *) echo "FAIL: equiv-release: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}
root=$(pwd -P)

fail() {
    echo "FAIL: equiv-release: $*"
    exit 1
}

# Parameters as the top sets them at its default of six lanes
declare -A unit_parameters=(
    [svr_lane]="WINDOW_HALF=6"
    [svr_phase_lane]="WINDOW_HALF=6"
    [svr_window]="LANES=6 WINDOW_HALF=6"
    [svr_unwrap]="LANES=6 WINDOW_HALF=6"
    [svr_tracker]="LANES=6"
    [svr_frame_buffer]="LANES=6"
    [svr_slip_corrector]="LANES=6"
    [svr_register_port]="LANES=6"
)

# INPUTS
[ -n "$base" ] && [ -n "$rtl_dir" ] && [ -n "$out" ] && [ ${#libs[@]} -gt 0 ] \
    || fail "usage: tools/equiv_release.sh --base REV --rtl DIR --lib L.. --out DIR [--changed 'UNIT ..'] [--mend UNIT=FILTER] [--only UNIT,..] [--budget S]"
for file in "$rtl_dir/files.f" constraints/func.sdc tools/synth.tcl "${libs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
git rev-parse --quiet --verify "$base^{commit}" > /dev/null || fail "no commit $base"
git cat-file -e "$base:rtl/files.f" 2> /dev/null || fail "no rtl/files.f in $base"

# The checker refuses paths through a symbolic link and inputs in its own folder, so every unit
# runs in the real path of its folder with its inputs in in/.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/sources" "$work/units"
mkdir -p "$work/sources/old/rtl" "$work/sources/new/rtl" "$work/units"

# SOURCES
# Both releases are copied, so that a change in the tree during the run reaches neither side.
: > "$work/sources/old.f"
for source in $(git show "$base:rtl/files.f" | sed -e 's|//.*||' -e 's|#.*||'); do
    copy="$work/sources/old/rtl/$(basename "$source")"
    git show "$base:$source" > "$copy" || fail "no $source in $base"
    echo "$copy" >> "$work/sources/old.f"
done
# A mend gives a unit of the base release a change that the tree made on purpose: FILTER takes
# the unit's text on standard input and writes the mended text, or fails.
for mend in "${mends[@]}"; do
    unit=${mend%%=*}
    filter=${mend#*=}
    [ -n "$unit" ] && [ "$filter" != "$mend" ] && [ -f "$filter" ] || fail "--mend takes UNIT=FILTER with a filter file, not $mend"
    copy="$work/sources/old/rtl/$unit.sv"
    [ -f "$copy" ] || fail "no $unit.sv in $base to mend"
    "$python" "$filter" < "$copy" > "$copy.mended" || fail "$filter could not mend $unit of $base"
    mv "$copy.mended" "$copy"
    echo "MENDED $unit of $base by $filter"
done
: > "$work/sources/new.f"
for source in $(sed -e 's|//.*||' -e 's|#.*||' "$rtl_dir/files.f"); do
    file="$rtl_dir/$(basename "$source")"
    [ -f "$file" ] || fail "missing $file of $rtl_dir/files.f"
    copy="$work/sources/new/rtl/$(basename "$source")"
    cp "$file" "$copy"
    echo "$copy" >> "$work/sources/new.f"
done

# UNITS
# Every module of the new release is a unit, in the order of its file list, so the top comes last.
ports_of() {
    gatesyn ports -o "$work/sources/$1_ports.json" $(cat "$work/sources/$1.f") \
        > "$work/sources/$1_ports.log" 2>&1 \
        || { tail -5 "$work/sources/$1_ports.log"; fail "the ports of the $1 sources could not be read"; }
}
ports_of old
ports_of new
"$python" - "$work/sources" <<'EOF' || fail "the port lists could not be read"
import json, sys
folder = sys.argv[1]
for side in ("old", "new"):
    modules = json.load(open(f"{folder}/{side}_ports.json"))["modules"]
    with open(f"{folder}/{side}_ports.txt", "w") as table:
        for name, module in modules.items():
            table.write(name + " " + " ".join(module["ports"]) + "\n")
EOF
units=$(cut -d' ' -f1 "$work/sources/new_ports.txt")
old_units=$(cut -d' ' -f1 "$work/sources/old_ports.txt")
[ -n "$units" ] || fail "no modules in $rtl_dir/files.f"

if [ -n "$only" ]; then
    for unit in ${only//,/ }; do
        echo "$units" | grep -qx "$unit" || fail "no unit $unit in $rtl_dir/files.f"
        echo " $changed_units " | grep -q " $unit " && fail "$unit changed its registers and is not proved"
    done
fi

# Changed units become boxes wherever the base release has them.
box_args=()
for unit in $changed_units; do
    if echo "$old_units" | grep -qx "$unit"; then
        box_args+=(-blackbox "$unit")
    fi
done

clock_ports=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z_0-9]*\)\]$/\1/p' constraints/func.sdc)
liberty=$(printf "'%s', " "${libs[@]}")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

printf "unit\tresult\tsynthesis_s\tproof_s\tdetail\n" > "$work/units.tsv"
proved=0
failed=()
checked=0

record() {
    local unit=$1 result=$2 synthesis_s=$3 proof_s=$4 detail=$5
    printf "%s\t%s\t%s\t%s\t%s\n" "$unit" "$result" "$synthesis_s" "$proof_s" "$detail" >> "$work/units.tsv"
    if [ "$result" = PROVED ]; then
        echo "PROVED $unit"
        proved=$((proved + 1))
    else
        echo "FAIL $unit: $detail"
        failed+=("$unit")
    fi
}

for unit in $units; do
    if echo " $changed_units " | grep -q " $unit "; then
        echo "CHANGED $unit: covered by the bench, its unit test and mutants"
        continue
    fi
    if [ -n "$only" ] && ! echo ",$only," | grep -q ",$unit,"; then
        continue
    fi
    checked=$((checked + 1))
    if ! echo "$old_units" | grep -qx "$unit"; then
        record "$unit" FAIL - - "not in the base release $base"
        continue
    fi

    unit_dir="$work/units/$unit"
    mkdir -p "$unit_dir/proof/in"
    ports=" $(grep "^$unit " "$work/sources/new_ports.txt" | cut -d' ' -f2-) "
    clocks=()
    for port in $clock_ports; do
        case $ports in *" $port "*) clocks+=("$port") ;; esac
    done

    # SYNTHESIS
    # The synthesis script builds santolina_svr on 8 threads. The wrapper gives it this unit as
    # its top with the parameters of the design, the changed units as boxes and 4 threads, which
    # give the same netlist. Boxes have no area, which the script's area report cannot add up,
    # so they count as 0.
    unit_options=(-boxes_by_parameters "${box_args[@]}")
    for parameter in ${unit_parameters[$unit]:-}; do
        unit_options+=(-parameter "$parameter")
    done
    if [ "$unit" = santolina_svr ]; then
        constraints="$root/constraints/func.sdc"
    else
        constraints="$unit_dir/clocks.sdc"
        echo "set core_period ${CORE_PERIOD_PS:-689.655}" > "$constraints"
        for port in "${clocks[@]}"; do
            grep -E "^create_clock .*\[get_ports $port\]$" constraints/func.sdc >> "$constraints"
        done
    fi
    cat > "$unit_dir/synth.tcl" <<EOF
set unit_top $unit
set unit_options {${unit_options[*]}}

rename set_thread_count synth_set_thread_count
proc set_thread_count {count} {
  synth_set_thread_count [expr {min(\$count, 4)}]
}

rename read_rtl synth_read_rtl
proc read_rtl {args} {
  set top [lsearch -exact \$args -top]
  if {\$top >= 0} {
    lset args [expr {\$top + 1}] \$::unit_top
  }
  synth_read_rtl {*}\$::unit_options {*}\$args
}

rename get_property synth_get_property
proc get_property {args} {
  set value [synth_get_property {*}\$args]
  if {\$value eq "" && [lindex \$args end] eq "area"} {
    return 0
  }
  return \$value
}

set argv [list $unit_dir/synth $work/sources/old.f $constraints]
source $root/tools/synth.tcl
EOF
    start=$(date +%s)
    gatesyn "$unit_dir/synth.tcl" > "$unit_dir/synth.log" 2>&1
    status=$?
    synthesis_s=$(( $(date +%s) - start ))
    if [ $status -ne 0 ] || [ ! -s "$unit_dir/synth/synth.v" ] || [ ! -d "$unit_dir/synth/stages" ]; then
        record "$unit" FAIL "$synthesis_s" - "synthesis of the base release failed (log: $unit_dir/synth.log)"
        continue
    fi

    # REFERENCE
    start=$(date +%s)
    ref_args=(--top "$unit" --boxes-by-parameters)
    for option in "${box_args[@]}"; do
        [ "$option" = -blackbox ] && ref_args+=(--blackbox) || ref_args+=("$option")
    done
    for parameter in ${unit_parameters[$unit]:-}; do
        ref_args+=(-G "$parameter")
    done
    gatesyn ref "${ref_args[@]}" "${lib_args[@]}" -o "$unit_dir/proof/in/ref.v" \
        --findings "$unit_dir/proof/in/findings.txt" $(cat "$work/sources/new.f") \
        > "$unit_dir/ref.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$unit_dir/proof/in/ref.v" ]; then
        record "$unit" FAIL "$synthesis_s" - "the reference could not be written (log: $unit_dir/ref.log)"
        continue
    fi

    # As in the netlist check, names, boxes, the x of arms that assign nothing and a case equality
    # are expected, and the job takes golden_x: dont_care for that x. Any other finding stops the unit.
    findings="$unit_dir/proof/in/findings.txt"
    grep -E '^(x|case_equality) ' "$findings" | sed "s/^/note: $unit reference finding /"
    unexpected=$(grep -Ev '^(wire|memory|module|file|box|x|case_equality) ' "$findings" | head -3 | tr '\n' ' ')
    if [ -n "$unexpected" ]; then
        record "$unit" FAIL "$synthesis_s" - "unexpected findings in the reference: $unexpected"
        continue
    fi

    # JOB
    cp "$unit_dir/synth/synth.v" "$unit_dir/proof/in/net.v"
    cp -r "$unit_dir/synth/stages" "$unit_dir/proof/in/stages"
    job="$unit_dir/proof/job.yaml"
    cat > "$job" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    if [ ${#clocks[@]} -gt 0 ]; then
        echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]" >> "$job"
    fi
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off" >> "$job"
    fi
    case $ports in *" scan_en "*) echo "constants: {scan_en: 0}" >> "$job" ;; esac

    # PROOF
    (cd "$unit_dir/proof" && timeout $((budget + 300)) eqcheck --config job.yaml) \
        > "$unit_dir/proof/eqcheck.out" 2>&1
    status=$?
    proof_s=$(( $(date +%s) - start ))
    log="$unit_dir/proof/eqcheck.out"
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$log" | tail -1)
    why=""
    if [ -f "$unit_dir/proof/report.json" ]; then
        why=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' \
            "$unit_dir/proof/report.json" 2> /dev/null | head -1 | cut -c1-240)
    fi
    case $status in
        0)
            if [ "$verdict" = "Verdict: EQUIVALENT" ] && [ -f "$unit_dir/proof/report.json" ] \
                && grep -q '"verdict": *"EQUIVALENT"' "$unit_dir/proof/report.json"; then
                record "$unit" PROVED "$synthesis_s" "$proof_s" "equivalent"
            else
                record "$unit" FAIL "$synthesis_s" "$proof_s" "exit 0 without an equivalent verdict and report (log: $log)"
            fi
            ;;
        1) record "$unit" FAIL "$synthesis_s" "$proof_s" "not equal, $why (log: $log)" ;;
        2) record "$unit" FAIL "$synthesis_s" "$proof_s" "no answer within $budget s, $why (log: $log)" ;;
        3) record "$unit" FAIL "$synthesis_s" "$proof_s" "the netlist was refused, $why (log: $log)" ;;
        4) record "$unit" FAIL "$synthesis_s" "$proof_s" "the job or the reference was refused, $why (log: $log)" ;;
        124) record "$unit" FAIL "$synthesis_s" "$proof_s" "no answer after $((budget + 300)) s (log: $log)" ;;
        *) record "$unit" FAIL "$synthesis_s" "$proof_s" "the check could not run, exit $status (log: $log)" ;;
    esac
done

# SUMMARY
[ $checked -gt 0 ] || fail "no unit was checked"
if [ ${#failed[@]} -gt 0 ]; then
    fail "${#failed[@]} of $checked units not proved: ${failed[*]} (times: $work/units.tsv)"
fi
echo "PASS: equiv-release, $proved units proved"
