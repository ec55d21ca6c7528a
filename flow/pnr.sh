#!/usr/bin/env bash
# Place and route the full image on one seed
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
placer=${PLACER:-static}
router=${ROUTER:-router1}
out=${OUT:-build/pnr/seed$seed}
device="--85k --package CABGA756 --speed 8"
mkdir -p "$out"

# Stop a stage that runs past its limit, which counts as a failure. The
# limits are 2.5 times the longest placement (1,796 s) and 1.5 times the
# longest routing (4,204 s, seed 1 of runs/pnr-full/26) that finished,
# because a release runs the seeds beside its simulations.
place_limit=${PLACE_LIMIT:-4500}
route_limit=${ROUTE_LIMIT:-6300}

# Place with the floorplan, and write the placed design
if [ "${STAGE:-all}" != route ]; then
  echo "pnr: seed $seed, placer $placer, log in $out/place.log"
  start=$(date +%s)
  rm -f "$out/placed.json" "$out/clocks.py" "$out/status" "$out/times" "$out/report.json" "$out/sdf_timing.txt"
  set +e
  timeout "$place_limit" nextpnr-ecp5 $device --json "${JSON:-build/synth/pim_top.json}" --lpf flow/pim_card.lpf \
    --pre-place flow/floorplan.py --placer "$placer" --router "$router" --seed "$seed" --no-route \
    --write "$out/placed.json" --log "$out/place.log" ${PLACE_ARGS:-} > "$out/place.out" 2>&1
  rc=$?
  set -e
  echo "pnr: placement finished with status $rc after $(( $(date +%s) - start )) s"
  [ $rc -ne 124 ] || echo "pnr: placement stopped at its limit of $place_limit s"
  echo "place $(( $(date +%s) - start )) $rc" > "$out/times"
  grep "^floorplan:" "$out/place.out" | grep -v " 0 of " || true
  [ $rc -eq 0 ] || { echo "$rc" > "$out/status"; exit $rc; }
  python3 flow/route_clocks.py "$out/place.log" "$out/clocks.py"
fi

# Route the placed design without packing it again. The written design
# keeps the settings of the placement run, and they win over the command
# line, so it is routed with the router named at placement. It has lost the
# clock constraints of the LPF, so they come back from the placement log.
echo "pnr: routing with $router, log in $out/route.log"
start=$(date +%s)
set +e
timeout "$route_limit" nextpnr-ecp5 $device --json "$out/placed.json" --lpf flow/pim_card.lpf --no-pack --no-place \
  --pre-route "$out/clocks.py" --router "$router" --seed "$seed" \
  --textcfg "$out/pim_top.config" --report "$out/report.json" --sdf "$out/pim_top.sdf" \
  --write "$out/pim_top_routed.json" --log "$out/route.log" ${ROUTE_ARGS:-} > "$out/route.out" 2>&1
rc=$?
set -e
echo "pnr: routing finished with status $rc after $(( $(date +%s) - start )) s"
[ $rc -ne 124 ] || echo "pnr: routing stopped at its limit of $route_limit s"
echo "route $(( $(date +%s) - start )) $rc" >> "$out/times"
python3 flow/route_clocks.py --compare "$out/place.log" "$out/route.log" || rc=1
python3 flow/timing_summary.py "$out/report.json" || true

# Check hold and the crossings on the routed SDF. nextpnr gives the global
# clock nets no delay and its database holds no clock tree delays, so hold
# gets an allowance for the skew of a primary clock, assumed to be 300 ps.
skew=${HOLD_SKEW:-300}

# Bound the routes of the slot marker and pulse token toggles, which enter
# the measured pulse offset, at 3.0 ns, well under half an sclk_rx cycle
python3 flow/sdf_timing.py "$out/pim_top.sdf" --log "$out/route.log" --skew "$skew" --paths 20 \
  --hold-paths 10 --netlist "$out/pim_top_routed.json" \
  --route-bound u_capture.u_marker.launch:3000 --route-bound u_capture.u_token.req_level:3000 \
  > "$out/sdf_timing.txt" 2>&1 || rc=1
sed -n "/^Hold/,/^$/p" "$out/sdf_timing.txt" | grep -v "^$" || true
tail -n 1 "$out/sdf_timing.txt"
echo "$rc" > "$out/status"
exit $rc
