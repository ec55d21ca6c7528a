#!/usr/bin/env bash
# Release run: every result from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
summary=$out/summary.txt
echo "release: commit $(git rev-parse --short HEAD), started $(date -u '+%Y-%m-%d %H:%M UTC')" | tee "$summary"

# Run one step into its own log and note its result
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "release: $name started"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local line="$name: $([ $status -eq 0 ] && echo pass || echo FAIL) in $(( $(date +%s) - start )) s, $(grep -v "^make" "$out/$name.log" | tail -n 1)"
  echo "release: $line"
  echo "$line" >> "$summary"
  return $status
}

# Install the Python packages that the model and checks import
step python-packages bash flow/install_python.sh || { echo "release: Python packages could not be installed"; exit 1; }

# Synthesize first, since placement needs the netlist
step synth make synth || { echo "release: synthesis failed"; exit 1; }
step crossings make crossings
step netlist-modes make netlist-modes

# Place and route four seeds beside everything else
step pnr-seeds make pnr-seeds &
pnr_pid=$!

# The CI set, then the long simulations side by side
step ci bash flow/run_tests.sh
pids=()
for name in accuracy coverage four-state mutants; do
  step $name make $name &
  pids+=($!)
done

# The full-size snapshot, the resume cases and the cross-term scenarios share one Verilator build
( step fullsim make fullsim; step resume make resume; step cross-full make cross-full ) &
pids+=($!)
step netlist-smoke make netlist-smoke
step netlist-smoke-full make netlist-smoke-full
for pid in "${pids[@]}"; do wait $pid; done

# Pack the committed seed once its routing is done
wait $pnr_pid
step bitstream make pack-bit

failed=$(grep -c ": FAIL" "$summary")
echo "release: finished $(date -u '+%Y-%m-%d %H:%M UTC'), $failed steps failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
