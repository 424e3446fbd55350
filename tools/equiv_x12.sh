#!/usr/bin/env bash
set -u

level=${1:-}
[ $# -gt 0 ] && shift
base=b95cfb7
rtl_dir=rtl
netlist=""
stages=""
out=""
libs=()
only="lane top"
budget=900
while [ $# -gt 0 ]; do
    case $1 in
        --base) base=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --lib) libs+=("$(realpath "$2")"); shift 2 ;;
        --out) out=$2; shift 2 ;;
        --only) only=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        *) echo "FAIL: equiv-x12: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}
root=$(pwd -P)

fail() {
    echo "FAIL: equiv-x12 $level: $*"
    exit 1
}

# INPUTS
case $level in
    release) ;;
    lane|top)
        [ -n "$netlist" ] && [ -n "$stages" ] || fail "the $level level needs --netlist and --stages"
        [ -f "$netlist" ] || fail "missing netlist $netlist"
        [ -f "$stages/hints.lec" ] || fail "missing $stages/hints.lec"
        ;;
    *) fail "usage: tools/equiv_x12.sh release|lane|top --lib L.. --out DIR [--rtl DIR] [--base REV|tree]
       [--netlist V --stages DIR] [--only 'lane top'] [--budget S]" ;;
esac
[ -n "$out" ] && [ ${#libs[@]} -gt 0 ] || fail "no --out or no --lib"
for file in "$rtl_dir/files_x12.f" "$rtl_dir/files_lane_x12.f" constraints/func.sdc tools/synth.tcl "${libs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
for part in $only; do
    case $part in lane|top) ;; *) fail "--only takes lane and top, not $part" ;; esac
done

# The checker refuses paths through a symbolic link and inputs in its own folder, so every proof
# runs in the real path of its folder with its inputs in in/.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/sources" "$work/synth" "$work/proofs"
mkdir -p "$work/sources" "$work/synth" "$work/proofs"
printf "proof\tresult\tseconds\tdetail\n" > "$work/proofs.tsv"

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
liberty=$(printf "'%s', " "${libs[@]}")

# SOURCES
# Copies are taken, so that a change in the tree during the run reaches no side. The derivative
# comes from the RTL folder, the release from its commit.
copy_list() {
    local list=$1 name=$2 source
    mkdir -p "$work/sources/$name"
    : > "$work/sources/$name.f"
    for source in $(sed -e 's|//.*||' -e 's|#.*||' "$list"); do
        [ -f "$rtl_dir/$(basename "$source")" ] || fail "missing $rtl_dir/$(basename "$source") of $list"
        cp "$rtl_dir/$(basename "$source")" "$work/sources/$name/"
        echo "$work/sources/$name/$(basename "$source")" >> "$work/sources/$name.f"
    done
}
copy_list "$rtl_dir/files_x12.f" top
copy_list "$rtl_dir/files_lane_x12.f" lane

if [ "$level" = release ]; then
    mkdir -p "$work/sources/base"
    : > "$work/sources/base.f"
    if [ "$base" = tree ]; then
        for source in $(sed -e 's|//.*||' -e 's|#.*||' "$rtl_dir/files.f"); do
            cp "$rtl_dir/$(basename "$source")" "$work/sources/base/" || fail "missing $source of $rtl_dir/files.f"
            echo "$work/sources/base/$(basename "$source")" >> "$work/sources/base.f"
        done
    else
        git rev-parse --quiet --verify "$base^{commit}" > /dev/null || fail "no commit $base in this clone"
        for source in $(git show "$base:rtl/files.f" | sed -e 's|//.*||' -e 's|#.*||'); do
            git show "$base:$source" > "$work/sources/base/$(basename "$source")" || fail "no $source in $base"
            echo "$work/sources/base/$(basename "$source")" >> "$work/sources/base.f"
        done
    fi
    [ -s "$work/sources/base.f" ] || fail "no sources of the release $base"
fi

# SYNTHESIS
# The project's synthesis script, with its threads held to four and options added to the read of
# the top (a parameter, boxes named by their parameters). Boxes have no area, which its report
# cannot add up, so they count as 0.
cat > "$work/synth/unit.tcl" <<'EOF'
rename set_thread_count synth_set_thread_count
proc set_thread_count {count} {
  synth_set_thread_count [expr {min($count, 4)}]
}

rename read_rtl synth_read_rtl
proc read_rtl {args} {
  if {[lsearch -exact $args -top] >= 0} {
    set args [concat $::env(UNIT_OPTIONS) $args]
  }
  synth_read_rtl {*}$args
}

rename get_property synth_get_property
proc get_property {args} {
  set value [synth_get_property {*}$args]
  if {$value eq "" && [lindex $args end] eq "area"} {
    return 0
  }
  return $value
}

set argv $::env(UNIT_ARGV)
source tools/synth.tcl
EOF

# Only the clocks of the functional constraints, for the lane, whose own constraints the
# synthesized netlist does not need to meet for this proof.
echo "set core_period ${CORE_PERIOD_PS:-689.655}" > "$work/synth/clock.sdc"
grep -E '^create_clock .*\[get_ports clk\]$' constraints/func.sdc >> "$work/synth/clock.sdc" \
    || fail "no clk in constraints/func.sdc"

synthesize() {
    local name=$1 top=$2 list=$3 sdc=$4 options=$5 boxes=$6 start status
    start=$(date +%s)
    (cd "$root" && env CORE_PERIOD_PS="${CORE_PERIOD_PS:-689.655}" SYNTH_TOP="$top" SYNTH_BLACKBOX="$boxes" \
        UNIT_OPTIONS="$options" UNIT_ARGV="$work/synth/$name $list $sdc" \
        gatesyn "$work/synth/unit.tcl") > "$work/synth/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$work/synth/$name/synth.v" ] || [ ! -f "$work/synth/$name/stages/hints.lec" ]; then
        tail -5 "$work/synth/$name.log"
        fail "synthesis of $name failed, exit $status (log: $work/synth/$name.log)"
    fi
    echo "synthesized $name in $(( $(date +%s) - start )) s"
}

# REFERENCE
# Names, boxes and a removed scan_out are expected. The x of arms that assign nothing is printed,
# and only a reference that holds one takes golden_x: dont_care. A case equality is read as == and
# printed. Any other finding stops the check.
reference() {
    local proof=$1 list=$2
    shift 2
    local folder="$work/proofs/$proof"
    mkdir -p "$folder/in"
    gatesyn ref "$@" "${lib_args[@]}" -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" \
        $(cat "$list") > "$folder/ref.log" 2>&1 \
        && [ -s "$folder/in/ref.v" ] \
        || { tail -5 "$folder/ref.log"; fail "the reference of $proof could not be written (log: $folder/ref.log)"; }
    grep -E '^(x|case_equality) ' "$folder/in/findings.txt" | sed "s/^/note: $proof reference finding /"
    local unexpected
    unexpected=$(grep -Ev '^(wire|memory|module|file|box|x|case_equality) |^warning the output scan_out is left out' \
        "$folder/in/findings.txt" | head -3 | tr '\n' ' ')
    [ -z "$unexpected" ] || fail "unexpected findings in the reference of $proof: $unexpected"
}

# The lane of the release has no scan ports and no u_lane level. The copy of the derivative's lane
# loses the unread scan_in and the prefix u_lane. of the names below it, so that registers pair by
# name; a name changes no function, and a name that would meet another stops the copy.
lane_as_release() {
    "$python" - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
before = set(re.findall(r"\\(\S+)", text))
header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_in" not in ports:
    sys.exit("no port scan_in in the module header")
ports.remove("scan_in")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^\s*input\s+scan_in\s*;\n", "", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no single input declaration of scan_in")
if re.search(r"(?<![\\\w$.])scan_in(?![\w$])", text):
    sys.exit("scan_in is read in the netlist")
renamed = set()


def strip(match):
    renamed.add(match.group(1))
    return "\\" + match.group(1)


text = re.sub(r"\\u_lane\.(\S*\.\S*)", strip, text)
clashes = sorted(renamed & before)
if clashes:
    sys.exit(f"names without u_lane. meet others: {' '.join(clashes[:3])}")
if not renamed:
    sys.exit("no names under u_lane.")
open(sys.argv[2], "w").write(text)
EOF
}

# PROOF
failed=()
proved=0
prove() {
    local proof=$1 top1=$2 top2=$3 clocks=$4 constants=$5
    local folder="$work/proofs/$proof" start status verdict why detail boxes golden_x=free
    grep -q '^x ' "$folder/in/findings.txt" && golden_x=dont_care
    cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top1'
verilog_design2_top: '$top2'
liberty_files: [${liberty%, }]
mode: replace
coarse_cells: true
golden_x: $golden_x
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off" >> "$folder/job.yaml"
    [ -n "$constants" ] && echo "constants: {$constants}" >> "$folder/job.yaml"

    start=$(date +%s)
    (cd "$folder" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1
    status=$?
    local seconds=$(( $(date +%s) - start ))
    verdict=$(grep -o 'Verdict: [A-Z-]*' "$folder/eqcheck.out" | tail -1)
    why=""
    if [ -f "$folder/report.json" ]; then
        why=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why", ""))' \
            "$folder/report.json" 2> /dev/null | head -1 | cut -c1-240)
    fi
    case $status in
        0)
            if [ "$verdict" = "Verdict: EQUIVALENT" ] && grep -q '"verdict": *"EQUIVALENT"' "$folder/report.json" 2> /dev/null; then
                detail=""
            else
                detail="exit 0 without an equivalent verdict and report"
            fi
            ;;
        1) detail="not equal, $why" ;;
        2) detail="no answer within $budget s, $why" ;;
        3) detail="the netlist was refused, $why" ;;
        4) detail="the job or the reference was refused, $why" ;;
        124) detail="no answer after $((budget + 300)) s" ;;
        *) detail="the check could not run, exit $status" ;;
    esac
    if [ -z "$detail" ]; then
        printf "%s\tPROVED\t%s\t%s\n" "$proof" "$seconds" "equivalent" >> "$work/proofs.tsv"
        boxes=$(grep -o 'boxes, compared at their pins alone: [0-9]*' "$folder/eqcheck.out" | tail -1)
        echo "PROVED $proof in $seconds s, golden_x $golden_x${boxes:+, $boxes}"
        proved=$((proved + 1))
    else
        printf "%s\tFAIL\t%s\t%s\n" "$proof" "$seconds" "$detail" >> "$work/proofs.tsv"
        grep -E 'diagnosis|Found difference' "$folder/eqcheck.out" | head -6
        echo "FAIL $proof: $detail (log: $folder/eqcheck.out)"
        failed+=("$proof")
    fi
}

# The lanes of a layout's top keep their scan_in on the port, as the RTL has it, and their scan_out
# feeds the top's chain segment behind them, so the boxes keep both pins. Only the stages lose the
# top's scan_out port, as both designs do.
stages_without_scan_out() {
    "$python" - "$@" <<'EOF'
import re
import sys

definition = re.compile(r"^(module svr_lane_x12\()(.*?)(\);)(.*?)(^endmodule)", re.S | re.M)
instance = re.compile(r"^(\s*svr_lane_x12\s+(\\\S+ |\S+)\s*\()(.*?)(\);)", re.S | re.M)


def without_scan_out(text):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        return text
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    output = re.compile(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", re.M)
    if len(output.findall(text)) != 1:
        sys.exit(f"{name}: no single output scan_out")
    if re.search(r"^\s*wire\s+\[15:0\]\s+scan_out\s*;", text, re.M):
        return output.sub("", text, count=1)
    return output.sub(r"\1wire\2", text, count=1)


# Each word is KIND:FILE, with KIND box (the box), design (twelve lanes) or stage (either or none).
# A stage keeps the top's scan_out port, which leaves it as it left both designs.
for word in sys.argv[1:]:
    kind, name = word.split(":", 1)
    text = open(name).read()
    if kind == "stage":
        text = without_scan_out(text)
    boxes = len(definition.findall(text))
    lanes = len(instance.findall(text))
    if kind == "box" and boxes != 1:
        sys.exit(f"{name}: {boxes} boxes svr_lane_x12, not 1")
    if kind == "design" and lanes != 12:
        sys.exit(f"{name}: {lanes} lanes, not 12")
    if boxes > 1 or lanes not in (0, 12):
        sys.exit(f"{name}: {boxes} boxes svr_lane_x12 and {lanes} lanes")
    open(name, "w").write(text)
EOF
}

netlist_copy() {
    "$python" scripts/netlist_copy.py "$@" || fail "no copy of the netlist $1"
}

# RELEASE
# The derivative's netlists stand between the two RTLs. Each is proved against the derivative's RTL
# and against the release's, so that the derivative's RTL and the release's at twelve lanes agree
# wherever neither holds an x.
if [ "$level" = release ]; then
    if echo " $only " | grep -q " lane "; then
        synthesize lane svr_lane_x12 "$work/sources/lane.f" "$work/synth/clock.sdc" "" ""
        synthesize lane_release svr_lane "$work/sources/base.f" "$work/synth/clock.sdc" "-parameter WINDOW_HALF=3" ""

        reference lane_rtl "$work/sources/lane.f" --top svr_lane_x12 --remove-port scan_out
        netlist_copy "$work/synth/lane/synth.v" "$work/proofs/lane_rtl/in/net.v" --remove-port scan_out
        cp -r "$work/synth/lane/stages" "$work/proofs/lane_rtl/in/stages"
        prove lane_rtl svr_lane_x12 svr_lane_x12 clk ""

        reference lane_release "$work/sources/base.f" --top svr_lane -G WINDOW_HALF=3
        netlist_copy "$work/synth/lane/synth.v" "$work/proofs/lane_release/in/without_scan_out.v" --remove-port scan_out
        lane_as_release "$work/proofs/lane_release/in/without_scan_out.v" "$work/proofs/lane_release/in/net.v" \
            || fail "no copy of the lane netlist in the release's names"
        rm "$work/proofs/lane_release/in/without_scan_out.v"
        cp -r "$work/synth/lane_release/stages" "$work/proofs/lane_release/in/stages"
        prove lane_release svr_lane svr_lane_x12 clk ""
    fi

    # The lane of both RTLs is svr_lane at WINDOW_HALF 3, a box of one name on both sides, so the
    # top's proofs cover the lane wrappers and scan_out too.
    if echo " $only " | grep -q " top "; then
        synthesize top santolina_svr_x12 "$work/sources/top.f" "$root/constraints/func.sdc" "-boxes_by_parameters" svr_lane

        reference top_rtl "$work/sources/top.f" --top santolina_svr_x12 --blackbox svr_lane --boxes-by-parameters
        cp "$work/synth/top/synth.v" "$work/proofs/top_rtl/in/net.v"
        cp -r "$work/synth/top/stages" "$work/proofs/top_rtl/in/stages"
        prove top_rtl santolina_svr_x12 santolina_svr_x12 "clk reg_clk" ""

        # The release's lanes are g_lane[k].u_lane, the derivative's one level lower in the wrapper.
        reference top_release "$work/sources/base.f" --top santolina_svr -G LANES=12 --blackbox svr_lane \
            --boxes-by-parameters
        for lane in $(seq 0 11); do
            echo "g_lane[$lane].u_lane.u_lane g_lane[$lane].u_lane"
        done > "$work/proofs/top_release/lane_names.txt"
        netlist_copy "$work/synth/top/synth.v" "$work/proofs/top_release/in/net.v" \
            --rename-instances "$work/proofs/top_release/lane_names.txt"
        cp -r "$work/synth/top/stages" "$work/proofs/top_release/in/stages"
        prove top_release santolina_svr santolina_svr_x12 "clk reg_clk" ""
    fi
fi

# LEVELS
# A layout's netlist holds the scan chains, so scan_en is held at 0 and scan_out is left out.
if [ "$level" = lane ]; then
    reference lane "$work/sources/lane.f" --top svr_lane_x12 --remove-port scan_out
    netlist_copy "$netlist" "$work/proofs/lane/in/net.v" --remove-port scan_out
    cp -r "$stages" "$work/proofs/lane/in/stages"
    prove lane svr_lane_x12 svr_lane_x12 clk "scan_en: 0"
fi
if [ "$level" = top ]; then
    reference top "$work/sources/top.f" --top santolina_svr_x12 --blackbox svr_lane_x12 --remove-port scan_out
        netlist_copy "$netlist" "$work/proofs/top/in/net.v" --remove-port scan_out
    cp -r "$stages" "$work/proofs/top/in/stages"
    ls "$work/proofs/top/in/stages" | grep -q '\.gz$' && fail "the stages in $stages are packed, and their lanes keep their scan pins"
    stage_words=()
    for stage in "$work/proofs/top/in/stages"/*.v; do
        stage_words+=("stage:$stage")
    done
    stages_without_scan_out "box:$work/proofs/top/in/ref.v.boxes" "design:$work/proofs/top/in/ref.v" \
        "design:$work/proofs/top/in/net.v" "${stage_words[@]}" \
        || fail "the stages could not lose the top's scan_out"
    prove top santolina_svr_x12 santolina_svr_x12 "clk reg_clk" "scan_en: 0"
fi

# SUMMARY
[ $proved -gt 0 ] || [ ${#failed[@]} -gt 0 ] || fail "no proof was run"
if [ ${#failed[@]} -gt 0 ]; then
    fail "${#failed[@]} of $((proved + ${#failed[@]})) proofs failed: ${failed[*]} (table: $work/proofs.tsv)"
fi
echo "PASS: equiv-x12 $level, $proved proofs (table: $work/proofs.tsv)"
