#!/usr/bin/env bash
# Link receiver, monitor and ECP5 model unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/link/unit
SEED=${SEED:-1}
RETRAINS=${RETRAINS:-24}
mkdir -p "$BUILD"

passed=0
failed=0

# Options: --file runs only the steps that compile that file, --stop ends at the first failure
only=""
stop=0
while [ $# -gt 0 ]; do
  case $1 in
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

# End the run at the first failure when asked to
stop_here() {
  if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
    echo "stopped at the first failure"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$BUILD/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed $(grep -E '^[0-9]+ passed, [0-9]+ failed' "$BUILD/$name.log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "   FAILED, see $BUILD/$name.log"
    grep -E "FAIL|Error|error" "$BUILD/$name.log" | head -n 20 | sed 's/^/   /'
  fi
  stop_here
}

# A run that must fail, to show that the checks can see a broken start-up
expect_fail() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "$BUILD/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "FAIL" "$BUILD/$name.log"; then
    passed=$((passed + 1))
    echo "   passed (failed as expected: $(grep -c '^FAIL' "$BUILD/$name.log") failing checks)"
  else
    failed=$((failed + 1))
    echo "   FAILED, the broken start-up was not caught (exit $status)"
  fi
  stop_here
}

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

PKG=$ROOT/rtl/pim_pkg.sv
BODY="$ROOT/rtl/lib/sync_bits.sv $ROOT/rtl/lib/reset_sync.sv $ROOT/rtl/link/*.sv"
RTL="$PKG $BODY"
BENCH="$ROOT/tests/unit/link/link_bench.sv $ROOT/tests/unit/link/tb_link.sv"
VFLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -y $ROOT/sim/ecp5"

# Every step below but the primitive models compiles the whole of RTL
models=1
if [ -n "$only" ]; then
  models=0
  if ! echo " $(echo $RTL) " | grep -qF " $ROOT/$only "; then
    echo "no link step compiles $only"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Lint the receivers and the monitor
for top in tx_link rx_link link_monitor; do
  step lint_$top verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing -y "$ROOT/sim/ecp5" \
    --top-module $top $RTL
done

# Primitive models in both simulators
if [ $models -eq 1 ]; then
  step models_build_verilator verilator $VFLAGS --Mdir "$BUILD/models_v" --top-module tb_ecp5_models \
    "$ROOT/tests/unit/link/tb_ecp5_models.sv" "$ROOT"/sim/ecp5/*.v -o tb
  step models_verilator "$BUILD/models_v/tb" +verilator+seed+$SEED
  step models_build_icarus iverilog -g2012 -o "$BUILD/models.vvp" \
    "$ROOT/tests/unit/link/tb_ecp5_models.sv" "$ROOT"/sim/ecp5/*.v
  step models_icarus vvp -n "$BUILD/models.vvp"
else
  echo "== primitive models skipped, they do not compile $only"
fi

# The receivers elaborate in Icarus as well
step link_build_icarus iverilog -g2012 -DPIM_SHORT -o "$BUILD/link.vvp" -s tx_link -s rx_link \
  -s link_monitor $RTL "$ROOT"/sim/ecp5/*.v

# Four-state start-up of both links
step xcheck_build iverilog -g2012 -DPIM_SHORT -o "$BUILD/xcheck.vvp" -s tb_link_xcheck \
  "$PKG" "$ROOT/tests/unit/link/tb_link_xcheck.sv" $BODY "$ROOT"/sim/ecp5/*.v
step xcheck_icarus vvp -n "$BUILD/xcheck.vvp"
step xcheck_probe_build iverilog -g2012 -DPIM_SHORT -DXCHECK_PROBE -o "$BUILD/xcheck_probe.vvp" \
  -s tb_link_xcheck "$PKG" "$ROOT/tests/unit/link/tb_link_xcheck.sv" $BODY \
  "$ROOT"/sim/ecp5/*.v
expect_fail xcheck_probe vvp -n "$BUILD/xcheck_probe.vvp"

# Clock monitor alone: window length, transition and gap thresholds, losses
step monitor_build verilator $VFLAGS --Mdir "$BUILD/monitor_v" --top-module tb_link_monitor \
  "$ROOT/rtl/lib/sync_bits.sv" "$ROOT/rtl/link/link_monitor.sv" "$ROOT/tests/unit/link/tb_link_monitor.sv" -o tb
step monitor "$BUILD/monitor_v/tb"
expect_fail monitor_corrupted "$BUILD/monitor_v/tb" +corrupt

# Link receivers and monitors, with the reset net of every gearbox skewed
step link_build verilator $VFLAGS -DPIM_SHORT --Mdir "$BUILD/link_v" --top-module tb_link $RTL $BENCH -o tb
step link_all "$BUILD/link_v/tb" +verilator+seed+$SEED +MODE=all +RETRAINS=$RETRAINS \
  +IDDRX2F_RESET_SKEW_PS=3000

# Full slot length: power-up and the resume time after a clock stop
step link_full_build verilator $VFLAGS --Mdir "$BUILD/link_full_v" --top-module tb_link $RTL $BENCH -o tb
step link_full_resume "$BUILD/link_full_v/tb" +verilator+seed+$SEED +MODE=resume \
  +IDDRX2F_RESET_SKEW_PS=3000

# The same retrains with the edge clock left running through the gearbox reset must fail
step link_wrong_build verilator $VFLAGS -DPIM_SHORT -DWRONG_START --Mdir "$BUILD/link_wrong_v" \
  --top-module tb_link $RTL $BENCH -o tb
expect_fail link_wrong_start "$BUILD/link_wrong_v/tb" +verilator+seed+$SEED +MODE=retrain +RETRAINS=6 \
  +IDDRX2F_RESET_SKEW_PS=3000

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
