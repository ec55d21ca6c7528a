#!/usr/bin/env bash
# Every check that runs in CI, with a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Count one finished stage
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s)"
  fi
}

# Run one stage in the foreground
stage() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  "$@"
  record "$name" $? $(( $(date +%s) - start ))
}

# Start synthesis and packing in the background, since they take longest
echo "=== full-size synthesis and packing started in the background"
synth_start=$(date +%s)
( make -s synth && make -s pack ) > build/ci/synth.log 2>&1 &
synth_pid=$!

bash flow/make_filelist.sh
stage "tools present" bash -c 'for tool in yosys nextpnr-ecp5 ecppack verilator iverilog python3; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done'
stage "pin plan" python3 flow/check_pins.py flow/pim_card.lpf
stage "lint" bash flow/lint.sh
stage "model and checker tests" python3 -m pytest -q tests/model tests/pins tests/flow

# Run the three long stages side by side, each into its own log, and print
# each log whole when its stage ends
declare -A long_pids
start_long() {
  local name=$1 log=$2
  shift 2
  echo "=== $name started, log in $log"
  (
    start=$(date +%s)
    "$@" > "$log" 2>&1
    status=$?
    echo $(( $(date +%s) - start )) > "$log.seconds"
    exit $status
  ) &
  long_pids[$name]=$!
}
start_long "unit tests" build/ci/unit.log bash flow/unit_tests.sh
start_long "top-level testbench" build/ci/tb.log bash tests/tb/run.sh --jobs 4
# The planted-fault rows that fit the CI budget; make mutants runs them all
ci_rows="M001 M003 M004 M005 M006 M013 M019 M022 M029"
start_long "planted faults" build/ci/mutants.log python3 flow/mutants.py --run --only $ci_rows
for name in "unit tests" "top-level testbench" "planted faults"; do
  wait "${long_pids[$name]}"
  status=$?
  case $name in
    "unit tests") log=build/ci/unit.log ;;
    "top-level testbench") log=build/ci/tb.log ;;
    *) log=build/ci/mutants.log ;;
  esac
  echo "=== $name"
  cat "$log"
  record "$name" $status "$(cat "$log.seconds" 2>/dev/null || echo unknown)"
done

echo "=== waiting for synthesis and packing"
wait $synth_pid
synth_status=$?
tail -n 20 build/ci/synth.log
record "full-size synthesis and packing" $synth_status $(( $(date +%s) - synth_start ))
stage "crossing structure" python3 flow/crossing_check.py build/synth/pim_top.json
stage "resets of another domain" python3 flow/reset_crossing_check.py build/synth/pim_top.json
stage "EBR and multiplier modes" python3 tests/unit/ecp5/netlist_modes.py build/synth/pim_top.json

echo "failed stages: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
