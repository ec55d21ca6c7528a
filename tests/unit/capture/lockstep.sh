#!/bin/sh
# Capture engines in lockstep with an earlier revision
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"

# Options: --commit names the reference revision, --seeds the short-size seeds
reference=${REFERENCE:-c11b9d0}
seeds=${SEEDS:-1 2 3}
short_cycles=${SHORT_CYCLES:-40000000}
full_cycles=${FULL_CYCLES:-20000000}
fault_cycles=${FAULT_CYCLES:-1000000}
while [ $# -gt 0 ]; do
  case $1 in
    --commit) reference=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --cycles) short_cycles=$2; shift 2 ;;
    --full-cycles) full_cycles=$2; shift 2 ;;
    *) echo "usage: $0 [--commit REV] [--seeds \"1 2 3\"] [--cycles N] [--full-cycles N]"; exit 2 ;;
  esac
done

fail() {
  echo "lockstep: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check that the reference revision can be read
command -v git > /dev/null || fail "git is not installed"
command -v verilator > /dev/null || fail "verilator is not installed"
git rev-parse --git-dir > /dev/null 2>&1 || fail "$ROOT is not a git checkout"
git rev-parse --verify --quiet "$reference^{commit}" > /dev/null || fail "commit $reference is not in this repository"
reference_id=$(git rev-parse --short "$reference^{commit}")
current_id=$(git rev-parse --short HEAD)
if ! git diff --quiet HEAD -- rtl/capture/capture_rx.sv rtl/capture/capture_tx.sv; then
  current_id="$current_id with local changes"
fi

OUT=$ROOT/build/capture/lockstep
rm -rf "$OUT"
mkdir -p "$OUT/reference" "$OUT/fault_rx" "$OUT/fault_tx"

# Take the reference engines from git under their own module names
echo "taking the reference engines from $reference_id, comparing with $current_id"
for engine in rx tx; do
  git cat-file -e "$reference:rtl/capture/capture_$engine.sv" 2> /dev/null ||
    fail "rtl/capture/capture_$engine.sv is not in commit $reference"
  git show "$reference:rtl/capture/capture_$engine.sv" |
    sed "s/^module capture_$engine\$/module capture_${engine}_reference/" \
    > "$OUT/reference/capture_${engine}_reference.sv"
  [ "$(grep -c "^module capture_${engine}_reference\$" "$OUT/reference/capture_${engine}_reference.sv")" -eq 1 ] ||
    fail "could not rename module capture_$engine of commit $reference"
done

# Plant one fault in a copy of each current engine
sed "s/at_window  = skip_zero;/at_window  = skip == POS_W'(1);/" rtl/capture/capture_rx.sv > "$OUT/fault_rx/capture_rx.sv"
grep -qF "at_window  = skip == POS_W'(1);" "$OUT/fault_rx/capture_rx.sv" ||
  fail "the RX fault line was not found in rtl/capture/capture_rx.sv"
sed "/^      token_pending    <= 1'b0;\$/d" rtl/capture/capture_tx.sv > "$OUT/fault_tx/capture_tx.sv"
[ $(($(wc -l < rtl/capture/capture_tx.sv) - $(wc -l < "$OUT/fault_tx/capture_tx.sv"))) -eq 1 ] ||
  fail "the TX fault line was not found once in rtl/capture/capture_tx.sv"

passed=0
failed=0

build() {
  name=$1
  shift
  echo "building $name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
       --top-module tb_engine_lockstep -Mdir "$OUT/$name" -o tb_engine_lockstep rtl/pim_pkg.sv "$@" \
       "$OUT/reference/capture_rx_reference.sv" "$OUT/reference/capture_tx_reference.sv" \
       tests/unit/capture/tb_engine_lockstep.sv > "$OUT/${name}_build.log" 2>&1; then
    tail -n 20 "$OUT/${name}_build.log"
    echo "$name: build failed"
    failed=$((failed + 1))
    return 1
  fi
}

# Run one build and print its counts and summary line
run() {
  name=$1
  seed=$2
  cycles=$3
  limit=$4
  log="$OUT/${name}_seed$seed.log"
  echo "running $name, seed $seed, $cycles cycles"
  status=0
  timeout "$limit" "$OUT/$name/tb_engine_lockstep" +seed="$seed" +cycles="$cycles" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || status=$?
  [ $status -eq 124 ] && echo "$name seed $seed: timed out after $limit s"
  grep -E "^MISMATCH|^power-on|^-- |^cycles compared|^window start|^windows written|^completions|^markers|^clears|^pulses taken|FAIL" "$log" || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    echo "$name seed $seed: no summary line, the run did not finish"
    tail -n 5 "$log"
    return 2
  fi
  echo "$name seed $seed: $summary"
  run_failed=$(echo "$summary" | cut -d' ' -f3)
  [ "$status" -eq 0 ] && [ "$run_failed" -eq 0 ]
}

# Short sizes, several seeds
if build short -DPIM_SHORT rtl/capture/capture_rx.sv rtl/capture/capture_tx.sv; then
  for seed in $seeds; do
    if run short "$seed" "$short_cycles" 3600; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
fi

# Full size, one seed
if build full rtl/capture/capture_rx.sv rtl/capture/capture_tx.sv; then
  if run full 1 "$full_cycles" 3600; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

# Each planted fault must show as a mismatch on its own engine
for engine in rx tx; do
  if [ $engine = rx ]; then
    set -- "$OUT/fault_rx/capture_rx.sv" rtl/capture/capture_tx.sv
  else
    set -- rtl/capture/capture_rx.sv "$OUT/fault_tx/capture_tx.sv"
  fi
  if build "fault_$engine" -DPIM_SHORT "$@"; then
    status=0
    run "fault_$engine" 1 "$fault_cycles" 1800 || status=$?
    log="$OUT/fault_${engine}_seed1.log"
    if [ $status -eq 1 ] && grep -q "^MISMATCH cycle [0-9]*: $engine " "$log" &&
       grep -q "^check $engine outputs equal on every compared cycle: FAIL" "$log"; then
      echo "planted $engine fault: failed as it must"
      passed=$((passed + 1))
    else
      echo "planted $engine fault: not caught"
      failed=$((failed + 1))
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
