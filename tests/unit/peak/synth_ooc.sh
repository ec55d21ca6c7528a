#!/usr/bin/env bash
# Synthesize peak_unit alone and place and route it out of context at 120 MHz
set -uo pipefail
cd "$(dirname "$0")/../../.."

seed=${1:-1}
threads=${2:-2}
out=build/peak/synth/seed$seed
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "peak synth: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# Synthesize at full size
echo "peak synth: yosys, log in $out/yosys.log"
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/pim_pkg.sv rtl/peak/peak_coeffs_pkg.sv rtl/peak/peak_pkg.sv \
    rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv rtl/gen/dsp_multiply.sv \
    rtl/gen/ecp5_mult18x18d.sv rtl/peak/peak_square.sv rtl/peak/peak_serial_multiply.sv rtl/peak/peak_map.sv rtl/peak/peak_unit.sv \
    --top peak_unit
  hierarchy -check -top peak_unit
  synth_ecp5 -top peak_unit -nowidelut -json $out/peak_unit.json
  tee -o $out/stat.txt stat"
status=$?
# Fail on the warnings that mean the netlist is not the design. The LUT RAM
# model of the report FIFO prints "No latch inferred" lines, which are not latches.
problems=$(grep -iE "multiple conflicting drivers|is used but has no driver|Replacing memory .* with list of registers|found logic loop|latch inferred" \
  "$out/yosys.log" | grep -vc "No latch inferred")
grep -q "End of script" "$out/yosys.log" || problems=$((problems + 1))
echo "peak synth: $problems synthesis problems"
if [ $status -ne 0 ] || [ "$problems" -ne 0 ]; then
  echo "peak synth: synthesis failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Time clk_corr at 120 MHz, above its 90 MHz, and clk_host at its own 125 MHz
cat > "$out/clocks.py" <<'EOF'
ctx.addClock("clk", 120)
ctx.addClock("clk_host", 125)
EOF

echo "peak synth: nextpnr seed $seed, log in $out/nextpnr.log"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/peak_unit.json" \
  --pre-pack "$out/clocks.py" --seed "$seed" --threads "$threads" --report "$out/report.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$out/nextpnr.log"
  echo "peak synth: place and route failed"
  echo "0 passed, 1 failed"
  exit 1
fi

grep -E "Total (LUT4s|DFFs)" "$out/nextpnr.log" | sed 's/^Info: */peak synth: /'
python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
report = json.load(open(f"{out}/report.json"))
failed = 0
for clock, figures in report["fmax"].items():
    target = {"clk": 120.0, "clk_host": 125.0}.get(clock)
    met = target is not None and figures["achieved"] >= target
    failed += not met
    print(f"peak synth: {clock} fmax {figures['achieved']:.1f} MHz against {target} MHz, {'met' if met else 'MISSED'}")
if not report["fmax"]:
    print("peak synth: report has no clocks")
    failed += 1
for cell, use in report["utilization"].items():
    if use["used"]:
        print(f"peak synth: {cell} {use['used']} of {use['available']}")
print(f"{2 - failed if failed <= 2 else 0} passed, {failed} failed")
sys.exit(1 if failed else 0)
EOF
