#!/bin/sh
# Synthesize snapshot_capture alone at full size and time it out of context
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/capture/synth
mkdir -p "$OUT"

echo "synthesizing snapshot_capture"
yosys -q -l "$OUT/yosys.log" -p "
  read_slang $ROOT/rtl/pim_pkg.sv $ROOT/rtl/lib/sync_bits.sv $ROOT/rtl/lib/reset_sync.sv \
    $ROOT/rtl/capture/capture_handshake.sv $ROOT/rtl/capture/capture_marker.sv $ROOT/rtl/capture/capture_ram.sv \
    $ROOT/rtl/capture/capture_tx.sv $ROOT/rtl/capture/capture_rx.sv \
    $ROOT/rtl/capture/capture_control.sv $ROOT/rtl/capture/snapshot_capture.sv \
    --top snapshot_capture
  synth_ecp5 -top snapshot_capture -json $OUT/snapshot_capture.json
  tee -o $OUT/stat.txt stat"

lut=$(awk '/LUT4$/ {n=$1} END {print n+0}' "$OUT/stat.txt")
ccu=$(awk '/CCU2C$/ {n=$1} END {print n+0}' "$OUT/stat.txt")
ff=$(awk '/TRELLIS_FF$/ {n=$1} END {print n+0}' "$OUT/stat.txt")
ebr=$(awk '/DP16KD$/ {n=$1} END {print n+0}' "$OUT/stat.txt")
echo "LUT4 $lut, CCU2C $ccu, TRELLIS_FF $ff, DP16KD $ebr"

status=0
if [ "$ebr" -ne 64 ]; then echo "check EBR count 64: FAIL ($ebr)"; status=1; else echo "check EBR count 64: ok"; fi

# Link clocks at 164 MHz, clk_corr at 120 MHz
cat > "$OUT/clocks.py" <<'PY'
ctx.addClock("sclk_tx", 164)
ctx.addClock("sclk_rx", 164)
ctx.addClock("clk_corr", 120)
PY

echo "placing and routing out of context"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 2 --seed 1 \
  --json "$OUT/snapshot_capture.json" --pre-pack "$OUT/clocks.py" \
  --report "$OUT/report.json" -l "$OUT/nextpnr.log" > /dev/null 2>&1 || {
  tail -n 20 "$OUT/nextpnr.log"; echo "nextpnr: FAIL"; echo "$((2 - status)) passed, $((status + 1)) failed"; exit 1; }

grep -E "Max frequency for clock" "$OUT/nextpnr.log" | tail -n 3
for clock in sclk_tx sclk_rx clk_corr; do
  line=$(grep -E "Max frequency for clock +'$clock'" "$OUT/nextpnr.log" | tail -n 1)
  if [ -z "$line" ]; then echo "check $clock timing: FAIL (no report line)"; status=$((status + 1)); continue; fi
  case "$line" in
    *PASS*) echo "check $clock timing: ok" ;;
    *) echo "check $clock timing: FAIL"; status=$((status + 1)) ;;
  esac
done
echo "$((4 - status)) passed, $status failed"
[ "$status" -eq 0 ]
