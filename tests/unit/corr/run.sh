#!/usr/bin/env bash
# Build and run the correlator unit testbench on short snapshots
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${CORR_BUILD:-build/corr/unit}
rtl=${CORR_RTL:-rtl/corr}
size_define=-DPIM_SHORT
case_folder=tests/cases/short_basic
only=""

# Options: --full, and --file to run only if the bench compiles that file.
# The bench is one run, so --stop changes nothing.
while [ $# -gt 0 ]; do
  case $1 in
    --full) build=build/corr/unit-full; size_define=; case_folder=; shift ;;
    --file) only=$2; shift 2 ;;
    --stop) shift ;;
    *) echo "usage: $0 [--full] [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

command -v verilator >/dev/null || { echo "corr unit: verilator not found"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$build"

sources="rtl/corr/lint.vlt rtl/pim_pkg.sv rtl/gen/dsp_multiply.sv $rtl/correlator_lane.sv $rtl/correlator_chain.sv
  $rtl/map_bank.sv $rtl/map_store.sv $rtl/correlator.sv rtl/lib/sync_bits.sv rtl/host/cbus_bridge.sv"
if [ -n "$only" ] && ! echo " $(echo $sources) " | grep -qF " $only "; then
  echo "corr unit: no bench compiles $only"
  echo "0 passed, 1 failed"
  exit 1
fi

# Compile
echo "corr unit: building in $build"
if ! verilator --binary --timing -j 1 --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style $size_define \
     --top-module correlator_tb -Mdir "$build/obj" -o correlator_tb \
     $sources tests/unit/corr/correlator_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "corr unit: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run; the model case is used once it exists
plusargs=()
[ -n "$case_folder" ] && plusargs+=("+case=$case_folder")
echo "corr unit: running ${plusargs[*]:-random vectors}"
"$build/obj/correlator_tb" "${plusargs[@]}" | tee "$build/run.log"
status=${PIPESTATUS[0]}

# Repeat the testbench count as the last line
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$summary"
[ "$status" -eq 0 ] && [ "${summary#*, }" = "0 failed" ]
