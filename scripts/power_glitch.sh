#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=""
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "FAIL: power glitch: unknown option $1"; exit 2 ;;
    esac
done
python=${PYTHON:-python3}
kit=${FLOW_KIT:-/opt/orfs/flow/platforms/asap7}
sdc=${FLOW_SDC:-constraints/func.sdc}
workload_sim=${WORKLOAD_SIM:-}
core_period_ps=${CORE_PERIOD_PS:-689.655}

fail() {
    echo "FAIL: power glitch: $*"
    exit 1
}

[ -n "$build" ] && [ -n "$out" ] || fail "usage: scripts/power_glitch.sh --build DIR --out DIR"
[ -n "$workload_sim" ] || fail "WORKLOAD_SIM names no simulation hook (tools/tools.mk)"
[[ $core_period_ps =~ ^[0-9]+(\.[0-9]+)?$ ]] && awk -v ps="$core_period_ps" 'BEGIN { exit !(ps > 0) }' \
    || fail "CORE_PERIOD_PS takes a period in ps, not $core_period_ps"
command -v sta > /dev/null || fail "missing tool: sta"
for file in "$build/final.v" "$build/final.spef" "$sdc" sim/fakeram7_256x32.v sim/santolina_svr_ports.sv \
    model/svr_channel_pkg.sv model/santolina_svr_model.sv tb/santolina_svr_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out/verdict.txt"
start=$(date +%s)

# CLOCK
# The bench toggles its clock every half period rounded to its 1 ps precision, so 625 ps runs at
# 626 ps and 689.655 ps at 690 ps. The SDC takes the period itself from CORE_PERIOD_PS.
period_ns=$(awk -v ps="$core_period_ps" 'BEGIN { printf "%.5f", ps / 1000 }' | sed -e 's/0*$//' -e 's/\.$//')
bench_period_ns=$(awk -v ps="$core_period_ps" 'BEGIN { printf "%.3f", 2 * int(ps / 2 + 0.5) / 1000 }')
export CORE_PERIOD_PS=$core_period_ps
printf 'core_period_ps %s\nbench_period_ns %s\n' "$core_period_ps" "$bench_period_ns" > "$out/clock.txt"
echo "clock: core period $core_period_ps ps in the SDC, +period_ns=$period_ns, bench clock $bench_period_ns ns"

# CELL MODELS AND NETLIST
"$python" scripts/kit_cell_models.py --kit-verilog "$kit/verilog/stdcell" --netlist "$build/final.v" \
    --out "$out/cells.v" || fail "no cell models"
sed '1s/^module santolina_svr (/module santolina_svr_routed (/' "$build/final.v" > "$out/routed.v"
grep -q '^module santolina_svr_routed (' "$out/routed.v" || fail "$build/final.v does not begin with module santolina_svr"
printf '%s\n' "$out/cells.v" sim/fakeram7_256x32.v "$out/routed.v" sim/santolina_svr_ports.sv \
    model/svr_channel_pkg.sv model/santolina_svr_model.sv tb/santolina_svr_tb.sv > "$out/files.f"

# DELAYS AND PORT TIMING
FLOW_KIT=$kit GLITCH_OUT=$out GLITCH_NETLIST=$build/final.v GLITCH_SPEF=$build/final.spef GLITCH_SDC=$sdc \
    timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/power_glitch_sdf.tcl > "$out/sdf.log" 2>&1 \
    || fail "SDF not written (log: $out/sdf.log)"
[ -s "$out/final_tt.sdf" ] || fail "SDF not written (log: $out/sdf.log)"
core_ns=$(awk '$1 == "clk" { printf "%.4f", $2 / 1000 }' "$out/port_delays.txt")
register_ns=$(awk '$1 == "reg_clk" { printf "%.4f", $2 / 1000 }' "$out/port_delays.txt")
[ -n "$core_ns" ] && [ -n "$register_ns" ] || fail "no mean clock arrivals in $out/port_delays.txt"
echo "port timing: inputs on clk held $core_ns ns, on reg_clk $register_ns ns, from the mean clock arrivals at TT"

# The bench samples the outputs on the falling edge of its clock
clock_delay_ns=$(awk -v period="$bench_period_ns" '$1 == "fec_required" { printf "%.4f", 1.5 * period - $2 / 1000 }' \
    "$out/port_delays.txt")
[ -n "$clock_delay_ns" ] || fail "no required time of fec_* in $out/port_delays.txt"
echo "port timing: clk delayed $clock_delay_ns ns, so that the bench samples fec_* at their required time"

# WORKLOAD RUNS
# Sign-off counts the whole workload run. The second window starts after 1,000 cycles, because the
# lanes' registers without reset hold unknown values from the timed run's start for up to 250 ns.
# It starts on a falling edge of clk, so that a register's change falls on the same side of it in
# both runs, and keeps 1,558.2 ns of the run at 1.45 GHz.
steady_ns=$(awk -v period="$bench_period_ns" 'BEGIN { printf "%.1f", 1000 * period }')
failed_benches=0
for window in whole steady; do
    from_ns=0
    [ $window = steady ] && from_ns=$steady_ns
    for run in zero timed; do
        timing=()
        [ $run = timed ] && timing=(--sdf "$out/final_tt.sdf")
        $workload_sim --files "$out/files.f" --out "$out/$window/$run" --scope santolina_svr_tb.dut.u_routed \
            --from-ns $from_ns "${timing[@]}" --define CORE_INPUT_NS="$core_ns" \
            --define REGISTER_INPUT_NS="$register_ns" --define CORE_CLOCK_DELAY_NS="$clock_delay_ns" \
            --define CLOCK_START_NS=1.0 \
            +test=workload +period_ns=$period_ns
        case $? in
            0) ;;
            1) failed_benches=$((failed_benches + 1)) ;;
            *) fail "the $run run of the $window window did not run" ;;
        esac
    done
done

# ACTIVITY AND POWER
for window in whole steady; do
    for run in zero timed; do
        folder=$out/$window/$run
        "$python" scripts/saif_pin_activity.py --saif "$folder/activity.saif" --scope santolina_svr_tb.dut.u_routed \
            --netlist "$build/final.v" --out "$folder/pins.txt" || fail "no pin activity for $folder"
        FLOW_KIT=$kit GLITCH_OUT=$folder GLITCH_NETLIST=$build/final.v GLITCH_SPEF=$build/final.spef \
            GLITCH_SDC=$sdc GLITCH_ACTIVITY=$folder/pins.txt \
            timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/power_glitch_power.tcl \
            > "$folder/power.log" 2>&1 || fail "no power for $folder (log: $folder/power.log)"
        grep -m1 '^ACTIVITY' "$folder/power.log" | sed "s|^|$window $run: |"
        grep -q '^ACTIVITY [0-9]* pins and ports annotated, 0 connected without activity' "$folder/power.log" \
            || fail "pins without activity in $folder (log: $folder/power.log)"
    done
done

# TABLES
for window in whole steady; do
    echo
    echo "WINDOW $window"
    "$python" scripts/power_glitch_table.py --zero "$out/$window/zero" --timed "$out/$window/timed" \
        --netlist "$build/final.v" > "$out/$window/table.txt" || { cat "$out/$window/table.txt"; fail "no table"; }
    cat "$out/$window/table.txt"
done

echo
seconds=$(( $(date +%s) - start ))
if [ $failed_benches -ne 0 ]; then
    echo "FAIL: power glitch: figures written in $seconds s, but $failed_benches workload runs failed the bench (above)" \
        | tee "$out/verdict.txt"
    exit 1
fi
echo "PASS: power glitch: figures written in $seconds s, every workload run passed the bench" | tee "$out/verdict.txt"
