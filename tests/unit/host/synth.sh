#!/bin/sh
# Synthesize host_port alone and time it out of context
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/host/synth"
mkdir -p "$BUILD"
cd "$ROOT"

SOURCES="rtl/host/host_pkg.sv rtl/peak/peak_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv
 rtl/lib/async_fifo.sv rtl/host/rgmii_rx.sv rtl/host/rxc_monitor.sv rtl/host/eth_rx.sv
 rtl/host/cbus_bridge.sv rtl/host/host_regs.sv rtl/host/host_engine.sv rtl/host/eth_tx.sv
 rtl/host/mdio_master.sv rtl/host/report_sender.sv rtl/host/host_port.sv"
rm -f "$BUILD"/host_port.json "$BUILD"/host_port_ooc.json "$BUILD"/stat.txt

passed=0
failed=0
result() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); echo "PASS $2"; else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# Map with the ECP5 pin cells for the resource count
echo "synthesize host_port with the ECP5 DDR cells"
if yosys -q -l "$BUILD/yosys.log" -p "
    read_slang /usr/local/share/yosys/ecp5/cells_bb.v $(echo $SOURCES) --top host_port --empty-blackboxes
    synth_ecp5 -top host_port -json $BUILD/host_port.json
    tee -q -o $BUILD/stat.txt stat" > /dev/null 2>&1; then
  result pass "synthesis"
else
  result fail "synthesis, see $BUILD/yosys.log"
fi

# Map again with fabric stand-ins for the pin cells, for nextpnr out of context.
# The MDIO tri-state becomes logic, because out of context there is no pin for it.
echo "synthesize host_port with fabric stand-ins"
if yosys -q -l "$BUILD/yosys_ooc.log" -p "
    read_slang $(echo $SOURCES) tests/unit/host/ooc_ddr.sv --top host_port
    hierarchy -top host_port
    proc
    tribuf -formal
    chformal -remove
    synth_ecp5 -top host_port -json $BUILD/host_port_ooc.json" > /dev/null 2>&1; then
  result pass "synthesis with stand-ins"
else
  result fail "synthesis with stand-ins, see $BUILD/yosys_ooc.log"
fi

# Count resources
cells() {
  awk -v name="$1" '$2 == name { n = $1 } END { print n + 0 }' "$BUILD/stat.txt"
}
if [ -f "$BUILD/stat.txt" ]; then
  lut4=$(cells LUT4); carry=$(cells CCU2C); dpr=$(cells TRELLIS_DPR16X4)
  ff=$(cells TRELLIS_FF); ebr=$(cells DP16KD)
  echo "LUT4 $lut4, CCU2C $carry, DPR16X4 $dpr, FF $ff, EBR $ebr"
  echo "LUT total $((lut4 + 2 * carry + 2 * dpr)) (CCU2C and DPR16X4 count two each)"
  [ "$ebr" -le 6 ] && result pass "EBR $ebr of the 6 estimated" || result fail "EBR $ebr above the 6 estimated"
else
  result fail "no cell statistics"
fi

# Place and route out of context, each clock a third above its frequency
cat > "$BUILD/clocks.py" <<PY
ctx.addClock("clk", 166.7)
ctx.addClock("clk_txc", 166.7)
ctx.addClock("rgmii_rxc", 166.7)
ctx.addClock("clk_corr", 120.0)
PY

# Run every seed side by side on one thread each
SEEDS=${SEEDS:-"1 2 3"}
PLACER=${PLACER:-static}
ROUTER=${ROUTER:-router2}
for seed in $SEEDS; do
  out="$BUILD/seed$seed"
  mkdir -p "$out"
  rm -f "$out"/nextpnr.log "$out"/report.json "$out"/routed.sdf "$out"/status
  echo "nextpnr-ecp5 out of context, placer $PLACER, router $ROUTER, seed $seed"
  (
    timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json "$BUILD/host_port_ooc.json" --pre-pack "$BUILD/clocks.py" \
      --placer "$PLACER" --router "$ROUTER" --threads 1 --seed "$seed" \
      --report "$out/report.json" --sdf "$out/routed.sdf" > "$out/nextpnr.log" 2>&1
    echo $? > "$out/status"
  ) &
done
wait

for seed in $SEEDS; do
  out="$BUILD/seed$seed"
  if [ "$(cat "$out/status" 2>/dev/null)" = 0 ]; then
    result pass "seed $seed place and route"
  else
    result fail "seed $seed place and route, see $out/nextpnr.log"
  fi

  for clock in clk:166.7 rgmii_rxc:166.7 clk_corr:120.0; do
    name=${clock%%:*}
    target=${clock##*:}
    line=$(grep "Max frequency for clock *'$name'" "$out/nextpnr.log" | tail -1)
    if [ -z "$line" ]; then
      result fail "seed $seed no fmax line for $name"
      continue
    fi
    fmax=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    if awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
      result pass "seed $seed $name at $fmax MHz, target $target MHz"
    else
      result fail "seed $seed $name at $fmax MHz, target $target MHz"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
