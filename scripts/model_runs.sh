#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The simulator command must take Verilator's --binary options. tools/tools.mk may name it as
# SIM_CMD, and the environment overrides both.
if [[ -z "${SIM_CMD:-}" && -f tools/tools.mk ]]; then
  SIM_CMD=$(make -s --no-print-directory -f tools/tools.mk -f <(printf 'print-sim-cmd:\n\t@echo $(SIM_CMD)\n') print-sim-cmd 2>/dev/null || true)
fi
SIM_CMD=${SIM_CMD:-verilator}
BUILD=${BUILD:-build/model}
RUN_SECONDS=${RUN_SECONDS:-900}
PARALLEL=${PARALLEL:-3}
runs=("$@")
[[ ${#runs[@]} -eq 0 ]] && runs=(ber slips step norm flip sphere)
mkdir -p "$BUILD/logs"

# BUILDS
# A build is named LANES or LANES_M_LEVEL. The short name is the model as specified, and the long
# one overrides the window half-width M and the slip record level.
build() {
  local name=$1 lanes m level override=() source binary=$BUILD/runs_$1/model_runs fresh=1
  IFS=_ read -r lanes m level <<< "$name"
  [[ -n ${m:-} ]] && override+=(-GM="$m")
  [[ -n ${level:-} ]] && override+=(-GRECORD_LEVEL="$level")
  for source in model/svr_channel_pkg.sv model/santolina_svr_model.sv model/model_runs_tb.sv; do
    [[ -x $binary && $binary -nt $source ]] || fresh=0
  done
  [[ $fresh -eq 1 ]] && return 0
  $SIM_CMD --binary --timing --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module model_runs_tb -GLANES="$lanes" "${override[@]}" \
    model/svr_channel_pkg.sv model/santolina_svr_model.sv model/model_runs_tb.sv \
    --Mdir "$BUILD/runs_$name" -o model_runs > "$BUILD/logs/build_$name.log" 2>&1
}

needed=()
for run in "${runs[@]}"; do
  case $run in
    ber) needed+=(6 12) ;;
    slips) needed+=(6 12 14) ;;
    step|norm|flip|sphere) needed+=(6) ;;
    earlier) needed+=(6_4_256 12_2_256) ;;
    *) echo "unknown run $run" >&2; exit 2 ;;
  esac
done
mapfile -t needed < <(printf '%s\n' "${needed[@]}" | sort -u)
pids=()
for name in "${needed[@]}"; do
  build "$name" &
  pids+=($!)
  if [[ ${#pids[@]} -ge $PARALLEL ]]; then
    wait "${pids[0]}" || { echo "build failed, see $BUILD/logs" >&2; exit 1; }
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "build failed, see $BUILD/logs" >&2; exit 1; }
done

# RUNS
# A run passes when its log ends with RUN DONE and holds no error.
failed=0
simulate() {
  local log=$BUILD/logs/$1.log binary=$BUILD/runs_$2/model_runs
  shift 2
  echo "$binary $*" > "$log.cmd"
  local start=$SECONDS
  if ! timeout "$RUN_SECONDS" "$binary" "$@" > "$log" 2>&1; then
    echo "FAIL $log (exit or time-out)" >&2
    return 1
  fi
  echo "RUN_TIME $(( SECONDS - start )) s" >> "$log"
  if grep -q -E '%Error|\[ERROR\]|^Error' "$log" || ! grep -q '^RUN DONE' "$log"; then
    echo "FAIL $log" >&2
    return 1
  fi
}

# Runs jobs of "NAME BUILD ARGS..." with at most PARALLEL at once.
batch() {
  local job
  local -a running=()
  for job in "$@"; do
    # shellcheck disable=SC2086
    simulate $job &
    running+=($!)
    if [[ ${#running[@]} -ge $PARALLEL ]]; then
      wait "${running[0]}" || failed=1
      running=("${running[@]:1}")
    fi
  done
  for job in "${running[@]}"; do
    wait "$job" || failed=1
  done
}

want() {
  local run
  for run in "${runs[@]}"; do
    [[ $run == "$1" ]] && return 0
  done
  return 1
}

if want ber; then
  batch "ber_6 6 +run=ber +snr_low=8 +snr_high=20 +frames=100 +settle=16 +seed=11" \
        "ber_12 12 +run=ber +snr_low=8 +snr_high=20 +frames=100 +settle=16 +seed=11"
fi

# The threshold of the lane count in use sets the SNR of every other run.
threshold=$(sed -n 's/^THRESHOLD snr=//p' "$BUILD/logs/ber_6.log" 2>/dev/null || true)
if [[ -z $threshold ]]; then
  echo "no threshold SNR in $BUILD/logs/ber_6.log, run ber first" >&2
  exit 1
fi

# Nominal drift is a phase random walk of 1e-4 rad and a fiber rate of 1e-5 rad per cycle. The
# fast case walks 1e-2 rad per cycle with the same fiber.
jobs=()
if want slips; then
  for build_name in 6 12 14; do
    jobs+=("slips_${build_name} ${build_name} +run=slips +snr=$threshold +frames=4000 +settle=24 +seed=21")
    jobs+=("slips_${build_name}_fast ${build_name} +run=slips +snr=$threshold +frames=4000 +settle=24 +seed=22 +phase_walk=0.01")
  done
fi
if want step; then
  for step in 50 60 80; do
    jobs+=("step_${step} 6 +run=step +snr=$threshold +hold=44 +step=$step +step_frame=12 +settle=8 +seed=31")
  done
fi
want norm && jobs+=("norm 6 +run=norm +snr=$threshold +gain=2 +cycles=16384 +norm_settle=64 +seed=41")
want flip && jobs+=("flip 6 +run=flip +snr=$threshold +gain=6 +cycles=8192 +seed=51")
want sphere && jobs+=("sphere 6 +run=sphere +snr=$threshold +gain=6 +points=12 +cycles=32768 +seed=61")

# The first runs at the window of 49 symbols and the level of 256, at their SNR of 16.5 dB.
if want earlier; then
  jobs+=("earlier_slips_6 6_4_256 +run=slips +snr=16.5 +frames=4000 +settle=24 +seed=21")
  jobs+=("earlier_slips_12 12_2_256 +run=slips +snr=16.5 +frames=4000 +settle=24 +seed=21")
  for step in 50 60 80; do
    jobs+=("earlier_step_${step} 12_2_256 +run=step +snr=16.5 +hold=44 +step=$step +step_frame=12 +settle=8 +seed=31")
  done
fi
[[ ${#jobs[@]} -gt 0 ]] && batch "${jobs[@]}"

for run in "${runs[@]}"; do
  for log in "$BUILD/logs/$run".log "$BUILD/logs/${run}"_*.log; do
    [[ -f $log ]] && { grep -h -E '^(BER|THRESHOLD|SLIP|STEP|NORM|FLIP|SPHERE|RUN_TIME)' "$log" || true; }
  done
done
exit $failed
