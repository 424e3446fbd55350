#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

tree=.
out=build/checks/status_mutants
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --tree) tree=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "FAIL: status mutants: unknown option $1"; exit 2 ;;
    esac
done
patches=("$@")
[[ ${#patches[@]} -eq 0 ]] && patches=("$tree"/tests/status_mutants/*.patch)
tree=$(realpath "$tree")
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# The simulator command is SIM_RUN of tools/tools.mk, run through make.
sim_run() {
    local files=$1 top=$2 plusargs=$3
    timeout 600 make -s --no-print-directory -f tools/tools.mk \
        -f <(printf 'status-mutant-run:\n\t$(call SIM_RUN,%s,%s,%s)\n' "$files" "$top" "$plusargs") \
        status-mutant-run
}

# A run that prints no line of its testbench was not built. Otherwise it passes only on its
# pass line, with no failure line and exit 0.
status_run() {
    local work=$1
    { sed -e 's|//.*||' -e '/^[[:space:]]*$/d' -e "s|^rtl/|$work/rtl/|" "$work/rtl/files.f"
      printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v \
          "$tree/model/svr_channel_pkg.sv" "$tree/model/santolina_svr_model.sv" "$tree/tb/santolina_svr_tb.sv"
    } > "$work/status_files.f"
    sim_run "$work/status_files.f" santolina_svr_tb +test=status > "$work/status.log" 2>&1
    local status=$?
    if ! grep -q '^RUN status' "$work/status.log"; then
        echo "not built"
    elif [[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$work/status.log" && ! grep -q '^BENCH FAIL' "$work/status.log"; then
        echo "pass"
    else
        echo "fail"
    fi
}

unit_run() {
    local work=$1
    printf "$work/rtl/%s\n" svr_sync2.sv svr_clock_gate.sv svr_frame_track.sv svr_register_core.sv \
        > "$work/unit_files.f"
    printf '%s\n' sim/cells/ICGx1_ASAP7_75t_L.sv sim/fakeram7_256x32.v "$tree/tests/frames_counter_tb.sv" \
        >> "$work/unit_files.f"
    sim_run "$work/unit_files.f" frames_counter_tb "" > "$work/unit.log" 2>&1
    local status=$?
    if ! grep -qE '^(NOTE|ERROR|FRAMES COUNTER)' "$work/unit.log"; then
        echo "not built"
    elif [[ $status -eq 0 ]] && grep -q '^FRAMES COUNTER PASS' "$work/unit.log"; then
        echo "pass"
    else
        echo "fail"
    fi
}

# UNCHANGED DESIGN
# Both runs must pass on the design as it is, or no mutant can be judged.
mkdir -p "$out/unchanged"
cp -r "$tree/rtl" "$out/unchanged/"
status=$(status_run "$out/unchanged")
unit=$(unit_run "$out/unchanged")
if [[ $status != pass || $unit != pass ]]; then
    echo "FAIL: status mutants: the unchanged design gives status run $status, unit test $unit (logs: $out/unchanged)"
    exit 1
fi

# MUTANTS
killed=0
survived=()
broken=()
printf '%-28s %-10s %-10s %s\n' mutant status unit verdict | tee "$out/summary.txt"
for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    work=$out/$name
    mkdir -p "$work"
    cp -r "$tree/rtl" "$work/"
    if ! patch -s -p1 -d "$work" -i "$(realpath "$patch")" > "$work/patch.log" 2>&1; then
        status="not built"
        unit="not built"
    else
        status=$(status_run "$work")
        unit=$(unit_run "$work")
    fi
    if [[ $status == "not built" || $unit == "not built" ]]; then
        verdict="not built"
        broken+=("$name")
    elif [[ $status == fail || $unit == fail ]]; then
        verdict=killed
        killed=$((killed + 1))
    else
        verdict=survived
        survived+=("$name")
    fi
    printf '%-28s %-10s %-10s %s\n' "$name" "$status" "$unit" "$verdict" | tee -a "$out/summary.txt"
done

total=${#patches[@]}
if [[ ${#broken[@]} -ne 0 ]]; then
    echo "FAIL: status mutants: ${#broken[@]} of $total not built: ${broken[*]} (logs: $out)"
    exit 1
fi
if [[ ${#survived[@]} -ne 0 ]]; then
    echo "FAIL: status mutants: ${#survived[@]} of $total survived: ${survived[*]} (logs: $out)"
    exit 1
fi
echo "PASS: status mutants: $killed of $total killed"
