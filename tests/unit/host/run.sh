#!/bin/sh
# Lint the host port and run its testbench
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/host/unit"
mkdir -p "$BUILD"
cd "$ROOT"

SOURCES="rtl/host/host_pkg.sv rtl/peak/peak_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv
 rtl/lib/async_fifo.sv rtl/host/rgmii_rx.sv rtl/host/rxc_monitor.sv rtl/host/eth_rx.sv
 rtl/host/cbus_bridge.sv rtl/host/host_regs.sv rtl/host/host_engine.sv rtl/host/eth_tx.sv
 rtl/host/mdio_master.sv rtl/host/report_sender.sv rtl/host/host_port.sv"
PRIMITIVES="sim/ecp5/DELAYG.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v"

passed=0
failed=0

# Options: --file runs only if the benches compile that file, --stop ends at the first failure
only=""
stop=0
while [ $# -gt 0 ]; do
  case $1 in
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done
if [ -n "$only" ] && ! echo " $(echo $SOURCES) " | grep -qF " $only "; then
  echo "FAIL no host bench compiles $only"
  echo "0 passed, 1 failed"
  exit 1
fi

# End the run at the first failure when asked to
stop_here() {
  if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
    echo "stopped at the first failure"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

for f in $PRIMITIVES; do
  if [ ! -f "$f" ]; then
    echo "FAIL missing primitive model $f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Lint
echo "lint host_port"
if verilator --lint-only -Wall $SOURCES $PRIMITIVES --top-module host_port > "$BUILD/lint.log" 2>&1; then
  echo "PASS lint"
  passed=$((passed + 1))
else
  cat "$BUILD/lint.log"
  echo "FAIL lint"
  failed=$((failed + 1))
fi
stop_here

# Build and run each testbench
run_bench() {
  bench=$1
  echo "build $bench"
  if verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" -Mdir "$BUILD/$bench" $SOURCES $PRIMITIVES "tests/unit/host/$bench.sv" \
       > "$BUILD/$bench.build.log" 2>&1; then
    echo "run $bench"
    "$BUILD/$bench/V$bench" > "$BUILD/$bench.log" 2>&1
    status=$?
    cat "$BUILD/$bench.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$bench.log" | tail -1)
    if [ -z "$summary" ]; then
      echo "FAIL $bench gave no summary"
      failed=$((failed + 1))
    else
      passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
      if [ "$status" -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" = 0 ]; then
        echo "FAIL $bench exited with $status"
        failed=$((failed + 1))
      fi
    fi
  else
    tail -40 "$BUILD/$bench.build.log"
    echo "FAIL $bench build"
    failed=$((failed + 1))
  fi
}

run_bench tb_cbus_bridge
stop_here
run_bench tb_host_port
stop_here
run_bench tb_eth_tx
stop_here

# A framer whose gap ends after 4 idle bytes must fail the gap check
echo "build tb_eth_tx with a short interframe gap"
planted="$BUILD/short_gap"
mkdir -p "$planted"
sed 's/localparam int GAP_BYTES    = 12;/localparam int GAP_BYTES    = 4;/' rtl/host/eth_tx.sv > "$planted/eth_tx.sv"
if cmp -s rtl/host/eth_tx.sv "$planted/eth_tx.sv"; then
  echo "FAIL the short gap could not be planted in eth_tx.sv"
  failed=$((failed + 1))
elif verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_eth_tx -Mdir "$planted/obj" $(echo $SOURCES | sed "s|rtl/host/eth_tx.sv|$planted/eth_tx.sv|") \
       $PRIMITIVES tests/unit/host/tb_eth_tx.sv > "$planted/build.log" 2>&1; then
  "$planted/obj/Vtb_eth_tx" > "$planted/run.log" 2>&1
  if grep -q "^FAIL .*shortest gap" "$planted/run.log" && grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$planted/run.log"; then
    echo "PASS tb_eth_tx catches a 4-byte gap: $(grep -m 1 '^FAIL' "$planted/run.log")"
    passed=$((passed + 1))
  else
    echo "FAIL tb_eth_tx missed a 4-byte gap"
    failed=$((failed + 1))
  fi
else
  tail -20 "$planted/build.log"
  echo "FAIL tb_eth_tx build with the short gap"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
