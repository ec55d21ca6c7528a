#!/bin/sh
# Build and run the crossing library testbenches
set -u

cd "$(dirname "$0")/../../.."
out=build/lib
mkdir -p "$out"
passed=0
failed=0

# Options: --file runs only the benches that compile that file, --stop ends at the first failure
only=""
stop=0
while [ $# -gt 0 ]; do
  case $1 in
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() {
  failed=$((failed + 1)); echo "FAIL $1"
  if [ $stop -eq 1 ]; then
    echo "stopped at the first failure"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# True when the given sources hold the file of --file, or without --file
uses() {
  [ -z "$only" ] && return 0
  case " $* " in *" $only "*) return 0 ;; esac
  return 1
}

# One fixed seed and one drawn for this run, or the seeds in LIB_SEEDS
seeds=${LIB_SEEDS:-"1 $(($(od -An -N2 -tu2 /dev/urandom) + 2))"}
echo "seeds: $seeds (set LIB_SEEDS to repeat a run)"

if ! command -v verilator > /dev/null; then
  fail "verilator not found"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Build one testbench with the library modules that it needs
build() {
  name=$1
  shift
  echo "build: $name"
  if verilator --binary --timing -j 2 --no-sched-zero-delay -Itests/unit/lib \
       --Mdir "$out/$name" -o tb --top-module "$name" \
       tests/unit/lib/tb_clock.sv "tests/unit/lib/$name.sv" rtl/lib/sync_bits.sv "$@" \
       > "$out/$name.build.log" 2>&1; then
    return 0
  fi
  cat "$out/$name.build.log"
  fail "build $name"
  return 1
}

# Run one testbench on one seed and add its checks to the totals
run() {
  name=$1
  seed=$2
  log="$out/$name.seed$seed.log"
  echo "run: $name seed $seed"
  "$out/$name/tb" "+seed=$seed" 2>&1 | tee "$log" | grep -E "^(PASS|FAIL|  error)"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log")
  if [ -z "$summary" ]; then
    tail -5 "$log"
    fail "$name seed $seed ended without a summary"
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  echo "$name seed $seed: $summary"
  if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
    echo "stopped at the first failure"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# Run once with one expected value or received word corrupted. Some checks
# already fail on the library, so the corrupted run must fail a check that the
# clean run on the same seed passes.
corrupted() {
  name=$1
  clean="$out/$name.clean.log"
  log="$out/$name.corrupt.log"
  echo "run: $name with a corrupted reference"
  "$out/$name/tb" "+seed=1" > "$clean" 2>&1
  "$out/$name/tb" "+seed=1" +corrupt > "$log" 2>&1
  grep -E "^FAIL" "$clean" | sed 's/ ([0-9]* errors)$//' | sort > "$clean.fails"
  grep -E "^FAIL" "$log" | sed 's/ ([0-9]* errors)$//' | sort > "$log.fails"
  caught=$(comm -13 "$clean.fails" "$log.fails" | head -1)
  if grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log" && [ -n "$caught" ]; then
    pass "$name catches the corrupted reference: $caught"
  else
    fail "$name missed the corrupted reference"
  fi
}

for bench in tb_reset_sync:rtl/lib/reset_sync.sv \
             tb_settings_sync:rtl/lib/settings_sync.sv \
             tb_async_fifo:rtl/lib/async_fifo.sv \
             tb_gray_count_sync:rtl/lib/gray_count_sync.sv; do
  name=${bench%%:*}
  uses rtl/lib/sync_bits.sv "${bench#*:}" || { echo "skip: $name does not compile $only"; continue; }
  build "$name" "${bench#*:}" || continue
  for seed in $seeds; do
    run "$name" "$seed"
  done
  corrupted "$name"
done

# Plant a settings crossing whose held copy follows the live settings while
# a transfer is pending, which the pending check must catch
echo "run: tb_settings_sync with a planted fault"
planted=$out/planted
mkdir -p "$planted"
if ! uses rtl/lib/sync_bits.sv rtl/lib/settings_sync.sv; then
  echo "skip: the planted settings_sync run does not compile $only"
elif ! sed 's/load <= src_free \&\& !load \&\& (differs/load <= (src_free || differs) \&\& !load \&\& (differs/' \
  rtl/lib/settings_sync.sv > "$planted/settings_sync.sv"; then
  fail "the settings_sync copy could not be written"
elif cmp -s rtl/lib/settings_sync.sv "$planted/settings_sync.sv"; then
  fail "the planted fault did not apply to settings_sync.sv"
elif ! verilator --binary --timing -j 2 --no-sched-zero-delay -Itests/unit/lib \
       --Mdir "$planted/obj" -o tb --top-module tb_settings_sync \
       tests/unit/lib/tb_clock.sv tests/unit/lib/tb_settings_sync.sv rtl/lib/sync_bits.sv \
       "$planted/settings_sync.sv" > "$planted/build.log" 2>&1; then
  cat "$planted/build.log"
  fail "build tb_settings_sync with the planted fault"
else
  timeout 900 "$planted/obj/tb" +seed=1 > "$planted/seed1.log" 2>&1
  caught=$(grep -E "^FAIL .*held word is unchanged while a transfer is pending" "$planted/seed1.log" | head -1)
  if grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$planted/seed1.log" && [ -n "$caught" ]; then
    pass "tb_settings_sync catches a held copy that changes while a transfer is pending: $caught"
  else
    tail -5 "$planted/seed1.log"
    fail "tb_settings_sync missed a held copy that changes while a transfer is pending"
  fi
fi

# Crossing structure of the library as synthesized
echo "run: crossing check"
if ! uses rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/gray_count_sync.sv rtl/lib/async_fifo.sv \
     rtl/lib/settings_sync.sv; then
  echo "skip: the crossing check does not compile $only"
elif sh tests/unit/lib/crossings.sh > "$out/crossings.log" 2>&1; then
  pass "crossing check of the synthesized library"
else
  cat "$out/crossings.log"
  fail "crossing check of the synthesized library"
fi

[ $((passed + failed)) -gt 0 ] || fail "no lib bench compiles $only"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
