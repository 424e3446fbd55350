#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

tree=.
out=build/checks/ring_mutants
base=1865eef
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --tree) tree=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --base) base=$2; shift 2 ;;
        *) echo "FAIL: ring mutants: unknown option $1"; exit 2 ;;
    esac
done
patches=("$@")
[[ ${#patches[@]} -eq 0 ]] && patches=("$tree"/tests/ring_mutants/*.patch)
tree=$(realpath "$tree")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# RELEASE 1.3 LANE FRONT
# The lane front test runs the design beside the lane front of release 1.3, taken from its commit
# with the module renamed.
reference=$out/svr_lane_front_1_3.sv
if ! command -v git > /dev/null; then
    echo "FAIL: ring mutants: git not found, and the release 1.3 lane front comes from commit $base"
    exit 1
fi
if ! git -C "$tree" show "$base:rtl/svr_lane_front.sv" 2> /dev/null \
        | sed 's/^module svr_lane_front (/module svr_lane_front_1_3 (/' > "$reference" \
        || ! grep -q '^module svr_lane_front_1_3 (' "$reference"; then
    echo "FAIL: ring mutants: no rtl/svr_lane_front.sv with module svr_lane_front in commit $base of $tree"
    exit 1
fi

# RELEASE 1.3 PHASE LANE AND WINDOW
# The lane counts test takes both units of release 1.3 the same way.
for unit in svr_phase_lane svr_window; do
    if ! git -C "$tree" show "$base:rtl/$unit.sv" 2> /dev/null \
            | sed "s/^module $unit #(/module ${unit}_1_3 #(/" > "$out/${unit}_1_3.sv" \
            || ! grep -q "^module ${unit}_1_3 #(" "$out/${unit}_1_3.sv"; then
        echo "FAIL: ring mutants: no rtl/$unit.sv with module $unit in commit $base of $tree"
        exit 1
    fi
done
# 1.3's window with the specification's rule for windows centred before cycle 0, as the lane
# counts test takes it.
if ! python3 "$tree/scripts/mend_window.py" < "$out/svr_window_1_3.sv" > "$out/svr_window_1_3.mended"; then
    echo "FAIL: ring mutants: the window of commit $base takes no mend"
    exit 1
fi
mv "$out/svr_window_1_3.mended" "$out/svr_window_1_3.sv"

# The simulator command is SIM_RUN of tools/tools.mk, run through make.
sim_run() {
    local files=$1 top=$2
    timeout 600 make -s --no-print-directory -f tools/tools.mk \
        -f <(printf 'ring-mutant-run:\n\t$(call SIM_RUN,%s,%s,)\n' "$files" "$top") \
        ring-mutant-run
}

# A run that prints no line of its testbench was not built. Otherwise it passes only on its
# pass line with exit 0.
unit_run() {
    local log=$1 pass=$2
    local status=$3
    if ! grep -qE '^(NOTE|ERROR)' "$log"; then
        echo "not built"
    elif [[ $status -eq 0 ]] && grep -q "^$pass" "$log"; then
        echo "pass"
    else
        echo "fail"
    fi
}

ring_run() {
    local work=$1
    printf "$work/rtl/%s\n" svr_clock_gate.sv svr_delay_ring.sv > "$work/ring_files.f"
    printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv "$tree/tests/delay_ring_tb.sv" >> "$work/ring_files.f"
    sim_run "$work/ring_files.f" delay_ring_tb > "$work/ring.log" 2>&1
    unit_run "$work/ring.log" "DELAY RING PASS" $?
}

buffer_run() {
    local work=$1
    printf "$work/rtl/%s\n" svr_clock_gate.sv svr_sram_256x32.sv svr_frame_buffer.sv > "$work/buffer_files.f"
    printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v "$tree/tests/frame_buffer_tb.sv" \
        >> "$work/buffer_files.f"
    sim_run "$work/buffer_files.f" frame_buffer_tb > "$work/buffer.log" 2>&1
    unit_run "$work/buffer.log" "FRAME BUFFER PASS" $?
}

front_run() {
    local work=$1
    printf "$work/rtl/%s\n" svr_clock_gate.sv svr_lane_front.sv > "$work/front_files.f"
    printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv "$reference" "$tree/tests/lane_front_tb.sv" >> "$work/front_files.f"
    sim_run "$work/front_files.f" lane_front_tb > "$work/front.log" 2>&1
    unit_run "$work/front.log" "LANE FRONT PASS" $?
}

counts_run() {
    local work=$1
    printf "$work/rtl/%s\n" svr_clock_gate.sv svr_delay_ring.sv svr_fourth_power.sv svr_cordic_vector.sv \
        svr_cordic_rotate.sv svr_phase_lane.sv svr_window.sv > "$work/counts_files.f"
    printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv "$out/svr_phase_lane_1_3.sv" "$out/svr_window_1_3.sv" \
        "$tree/tests/lane_counts_tb.sv" >> "$work/counts_files.f"
    sim_run "$work/counts_files.f" lane_counts_tb > "$work/counts.log" 2>&1
    unit_run "$work/counts.log" "LANE COUNTS PASS" $?
}

# UNCHANGED DESIGN
# Every unit test must pass on the design as it is, or no mutant can be judged.
mkdir -p "$out/unchanged"
cp -r "$tree/rtl" "$out/unchanged/"
ring=$(ring_run "$out/unchanged")
buffer=$(buffer_run "$out/unchanged")
front=$(front_run "$out/unchanged")
counts=$(counts_run "$out/unchanged")
if [[ $ring != pass || $buffer != pass || $front != pass || $counts != pass ]]; then
    echo "FAIL: ring mutants: the unchanged design gives ring test $ring, frame buffer test $buffer," \
        "lane front test $front, lane counts test $counts (logs: $out/unchanged)"
    exit 1
fi

# MUTANTS
killed=0
survived=()
broken=()
printf '%-34s %-10s %-10s %-10s %-10s %s\n' mutant ring buffer front counts verdict | tee "$out/summary.txt"
for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    work=$out/$name
    mkdir -p "$work"
    cp -r "$tree/rtl" "$work/"
    if ! patch -s -p1 -d "$work" -i "$(realpath "$patch")" > "$work/patch.log" 2>&1; then
        ring="not built"
        buffer="not built"
        front="not built"
        counts="not built"
    else
        ring=$(ring_run "$work")
        buffer=$(buffer_run "$work")
        front=$(front_run "$work")
        counts=$(counts_run "$work")
    fi
    if [[ $ring == "not built" || $buffer == "not built" || $front == "not built" || $counts == "not built" ]]; then
        verdict="not built"
        broken+=("$name")
    elif [[ $ring == fail || $buffer == fail || $front == fail || $counts == fail ]]; then
        verdict=killed
        killed=$((killed + 1))
    else
        verdict=survived
        survived+=("$name")
    fi
    printf '%-34s %-10s %-10s %-10s %-10s %s\n' "$name" "$ring" "$buffer" "$front" "$counts" "$verdict" | tee -a "$out/summary.txt"
done

total=${#patches[@]}
if [[ ${#broken[@]} -ne 0 ]]; then
    echo "FAIL: ring mutants: ${#broken[@]} of $total not built: ${broken[*]} (logs: $out)"
    exit 1
fi
if [[ ${#survived[@]} -ne 0 ]]; then
    echo "FAIL: ring mutants: ${#survived[@]} of $total survived: ${survived[*]} (logs: $out)"
    exit 1
fi
echo "PASS: ring mutants: $killed of $total killed"
