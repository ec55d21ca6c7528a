#!/usr/bin/env bash
# Place and route the full image on one seed
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
placer=${PLACER:-static}
out=${OUT:-build/pnr/seed$seed}
mkdir -p "$out"

echo "pnr: seed $seed, placer $placer, log in $out/nextpnr.log"
start=$(date +%s)
set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "${JSON:-build/synth/pim_top.json}" --lpf flow/pim_card.lpf \
  --placer "$placer" --router "${ROUTER:-router2}" --seed "$seed" \
  --textcfg "$out/pim_top.config" --report "$out/report.json" \
  --write "$out/pim_top_routed.json" \
  --log "$out/nextpnr.log" ${PNR_ARGS:-} > /dev/null 2>&1
rc=$?
set -e
echo "pnr: seed $seed finished with status $rc after $(( $(date +%s) - start )) s"
echo "$rc" > "$out/status"
python3 flow/timing_summary.py "$out/report.json" || true
exit $rc
