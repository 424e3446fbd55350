#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/checks/frame_buffer_mutants
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        *) echo "FAIL: frame buffer mutants: unknown option $1"; exit 2 ;;
    esac
done
patches=("$@")
if [[ ${#patches[@]} -eq 0 ]]; then
    echo "FAIL: frame buffer mutants: no patch given"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Each copy runs the frame-buffer-unit rule itself with FRAME_BUFFER_RTL at the copy, so that the
# mutants meet the same test as the tree. A run whose log has no line of the testbench was not
# built. Otherwise it passes only with exit 0 and the pass line.
unit_run() {
    local work=$1
    make -s --no-print-directory frame-buffer-unit FRAME_BUFFER_RTL="$work/rtl" CHECKS_BUILD="$work" \
        > "$work/unit.txt" 2>&1
    local status=$?
    local log=$work/frame_buffer/run.log
    if ! grep -q '^NOTE' "$log" 2> /dev/null; then
        echo "not built"
    elif [[ $status -eq 0 ]] && grep -q '^FRAME BUFFER PASS' "$log"; then
        echo "pass"
    else
        echo "fail"
    fi
}

# UNCHANGED DESIGN
mkdir -p "$out/unchanged"
cp -r rtl "$out/unchanged/"
start=$(date +%s)
unit=$(unit_run "$out/unchanged")
if [[ $unit != pass ]]; then
    echo "FAIL: frame buffer mutants: the unchanged design gives unit test $unit (log: $out/unchanged/frame_buffer/run.log)"
    exit 1
fi
echo "unchanged design: unit test pass in $(( $(date +%s) - start )) s"

# MUTANTS
killed=0
survived=()
broken=()
printf '%-28s %-10s %-10s %-5s %s\n' mutant unit verdict s "first error" | tee "$out/summary.txt"
for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    work=$out/$name
    mkdir -p "$work"
    cp -r rtl "$work/"
    start=$(date +%s)
    if [[ ! -f $patch ]] || ! patch -s -p1 -d "$work" -i "$(realpath "$patch")" > "$work/patch.log" 2>&1; then
        unit="not built"
    else
        unit=$(unit_run "$work")
    fi
    seconds=$(( $(date +%s) - start ))
    error=""
    case $unit in
        "not built") verdict="not built"; broken+=("$name") ;;
        fail)
            verdict=killed
            killed=$((killed + 1))
            error=$(grep -m1 '^ERROR' "$work/frame_buffer/run.log")
            ;;
        *) verdict=survived; survived+=("$name") ;;
    esac
    printf '%-28s %-10s %-10s %-5s %s\n' "$name" "$unit" "$verdict" "$seconds" "$error" | tee -a "$out/summary.txt"
done

total=${#patches[@]}
if [[ ${#broken[@]} -ne 0 ]]; then
    echo "FAIL: frame buffer mutants: ${#broken[@]} of $total not built: ${broken[*]} (logs: $out)"
    exit 1
fi
if [[ ${#survived[@]} -ne 0 ]]; then
    echo "FAIL: frame buffer mutants: ${#survived[@]} of $total survived: ${survived[*]} (logs: $out)"
    exit 1
fi
echo "PASS: frame buffer mutants: $killed of $total killed"
