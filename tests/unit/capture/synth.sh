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

# Place and route the same netlist with each seed side by side, one thread each
seeds=${SEEDS:-1 2 3}
echo "placing and routing out of context, seeds $seeds"
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1 --seed "$seed" \
    --timing-allow-fail --json "$OUT/snapshot_capture.json" --pre-pack "$OUT/clocks.py" \
    --report "$OUT/report$seed.json" -l "$OUT/nextpnr$seed.log" > /dev/null 2>&1 &
  eval "pid_$seed=\$!"
done

# Check every clock of every seed against its goal
for seed in $seeds; do
  eval "pid=\$pid_$seed"
  if ! wait "$pid"; then
    tail -n 20 "$OUT/nextpnr$seed.log"
    echo "check seed $seed nextpnr: FAIL"
    status=$((status + 3))
    continue
  fi
  for clock in sclk_tx sclk_rx clk_corr; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$OUT/nextpnr$seed.log" | tail -n 1)
    if [ -z "$line" ]; then echo "check seed $seed $clock timing: FAIL (no report line)"; status=$((status + 1)); continue; fi
    echo "seed $seed: $(echo "$line" | sed 's/^[A-Za-z]*: //')"
    case "$line" in
      *PASS*) echo "check seed $seed $clock timing: ok" ;;
      *) echo "check seed $seed $clock timing: FAIL"; status=$((status + 1)) ;;
    esac
  done
done

checks=$((1 + 3 * $(echo $seeds | wc -w)))
echo "$((checks - status)) passed, $status failed"
[ "$status" -eq 0 ]
