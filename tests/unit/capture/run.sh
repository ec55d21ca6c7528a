#!/bin/sh
# Build and run the snapshot capture unit tests with the short sizes
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/capture/sim
mkdir -p "$OUT"
cd "$ROOT"

# Options: --file runs only if the bench compiles that file, --stop ends at the first failing seed
only=""
stop=0
while [ $# -gt 0 ]; do
  case $1 in
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

sources="rtl/pim_pkg.sv rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv $(ls rtl/capture/capture_*.sv)
  rtl/capture/snapshot_capture.sv"
generator="rtl/gen/pim_coeffs_pkg.sv rtl/gen/csd_pkg.sv rtl/gen/csd_sum.sv rtl/gen/dsp_multiply.sv
  rtl/gen/halfband_interpolator.sv rtl/gen/mixer.sv rtl/gen/im_products.sv rtl/gen/first_decimator.sv
  rtl/gen/second_decimator.sv rtl/gen/nco.sv rtl/gen/basis_generator.sv rtl/gen/basis_generators.sv"
if [ -n "$only" ] && ! echo " $(echo $sources $generator) " | grep -qF " $only "; then
  echo "no capture bench compiles $only"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Pulse-offset measurement at the full size, behind the generators, then once with an expected offset
# spoiled by 3 cycles, which must fail
echo "building the offset measurement testbench"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_offset_measurement -Mdir "$OUT/measurement" -o tb_offset_measurement \
     $sources $generator "$ROOT/tests/unit/capture/tb_offset_measurement.sv" > "$OUT/measurement_build.log" 2>&1; then
  echo "running pulse-offset cases"
  timeout 1800 "$OUT/measurement/tb_offset_measurement" +absolute_bound > "$OUT/measurement.log" 2>&1 || true
  grep -E "check |^-- |delta - d|NOTE|discards" "$OUT/measurement.log" | grep -vE ": ok$" || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/measurement.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "pulse-offset: no summary line, the run did not finish"
    tail -n 5 "$OUT/measurement.log"
    failed=$((failed + 1))
  else
    echo "pulse-offset: $summary"
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
  echo "running pulse-offset cases 0, 7 and 27 with the expected offset of case 7 spoiled by 3 cycles"
  timeout 900 "$OUT/measurement/tb_offset_measurement" +only_cases=0,7,27 +spoil_case=7 +spoil_cycles=3 \
    > "$OUT/measurement_spoiled.log" 2>&1 || true
  if grep -qE "delta - d over every offset and phase spans .*: FAIL" "$OUT/measurement_spoiled.log"; then
    echo "pulse-offset spoiled: failed on the spoiled case as it must"
    passed=$((passed + 1))
  else
    echo "pulse-offset spoiled: the spoiled expected offset was not caught"
    tail -n 5 "$OUT/measurement_spoiled.log"
    failed=$((failed + 1))
  fi
else
  cat "$OUT/measurement_build.log"
  echo "pulse-offset: build failed"
  failed=$((failed + 1))
fi
if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi
if [ -n "$only" ] && ! echo " $(echo $sources) " | grep -qF " $only "; then
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
fi

# Discard cause priority of capture control, with completions that meet in one cycle
echo "building the discard priority testbench"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_discard_priority -Mdir "$OUT/priority" -o tb_discard_priority \
     rtl/pim_pkg.sv rtl/capture/capture_control.sv "$ROOT/tests/unit/capture/tb_discard_priority.sv" \
     > "$OUT/priority_build.log" 2>&1; then
  timeout 300 "$OUT/priority/tb_discard_priority" > "$OUT/priority.log" 2>&1 || true
  grep -E "FAIL|limit" "$OUT/priority.log" || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/priority.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "discard priority: no summary line, the run did not finish"
    failed=$((failed + 1))
  else
    echo "discard priority: $summary"
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
else
  cat "$OUT/priority_build.log"
  echo "discard priority: build failed"
  failed=$((failed + 1))
fi
if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

echo "building testbench"
verilator --binary --timing -j 2 -DPIM_SHORT -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_snapshot_capture -Mdir "$OUT" -o tb_snapshot_capture \
  $sources "$ROOT/tests/unit/capture/tb_snapshot_capture.sv" > "$OUT/build.log" 2>&1 \
  || { cat "$OUT/build.log"; echo "$passed passed, $((failed + 1)) failed"; exit 1; }

for seed in ${SEEDS:-1 2}; do
  if [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
    echo "seed $seed not run, stopped at the first failure"
    break
  fi
  echo "running seed $seed"
  timeout 900 "$OUT/tb_snapshot_capture" +seed=$seed > "$OUT/seed$seed.log" 2>&1 || true
  grep -E "check |^-- " "$OUT/seed$seed.log" || true
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/seed$seed.log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "seed $seed: no summary line, the run did not finish"
    tail -n 5 "$OUT/seed$seed.log"
    failed=$((failed + 1))
    continue
  fi
  echo "seed $seed: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

# Pulse offset of the token and the marker behind the generators, at points
# on both sides of the pairing rule, with the guard on and off
offset_sources="rtl/pim_pkg.sv rtl/gen/pim_coeffs_pkg.sv rtl/gen/csd_pkg.sv rtl/gen/csd_sum.sv
  rtl/gen/dsp_multiply.sv rtl/gen/halfband_interpolator.sv rtl/gen/mixer.sv rtl/gen/im_products.sv
  rtl/gen/first_decimator.sv rtl/gen/second_decimator.sv rtl/gen/nco.sv rtl/gen/basis_generator.sv
  rtl/gen/basis_generators.sv $sources"
if [ -n "$only" ] && ! echo " $(echo $offset_sources) " | grep -qF " $only "; then
  echo "pulse offset bench does not compile $only"
elif [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
  echo "pulse offset bench not run, stopped at the first failure"
else
  echo "building pulse offset bench"
  if ! verilator --binary --timing -j 2 -DPIM_SHORT -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_pulse_offset -Mdir "$OUT/offset" -o tb_pulse_offset \
       $offset_sources "$ROOT/tests/unit/capture/tb_pulse_offset.sv" > "$OUT/offset_build.log" 2>&1; then
    cat "$OUT/offset_build.log"
    failed=$((failed + 1))
  else
    point=0
    while read -r args; do
      point=$((point + 1))
      timeout 300 "$OUT/offset/tb_pulse_offset" $args > "$OUT/offset$point.log" 2>&1 || true
      summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/offset$point.log" | tail -n 1)
      if [ -z "$summary" ]; then
        echo "offset point $point ($args): no summary line, the run did not finish"
        failed=$((failed + 1))
        continue
      fi
      grep -E "^marker offset|FAIL" "$OUT/offset$point.log" | head -n 5 || true
      echo "offset point $point ($args): $summary"
      passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    done <<POINTS
+offset=0 +phase=0.25
+offset=-600 +phase=0.5
+offset=-860 +phase=0.3
+offset=3 +phase=0.9 +guard +reference=0 +tolerance=2
+offset=-1 +phase=0.75 +guard +reference=5 +tolerance=5
+offset=800 +phase=0.1 +guard +reference=800 +tolerance=4
+offset=1100 +phase=0.6 +guard +reference=-32768 +tolerance=33000
POINTS

    # Spoil the expected offset of the first point by one cycle, which must fail
    timeout 300 "$OUT/offset/tb_pulse_offset" +offset=0 +phase=0.25 +spoil=1 > "$OUT/offset_spoiled.log" 2>&1 || true
    if grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$OUT/offset_spoiled.log" &&
       grep -q "FAIL marker offset" "$OUT/offset_spoiled.log"; then
      echo "offset point 1 with the expected offset spoiled by one cycle: failed as it must"
      passed=$((passed + 1))
    else
      echo "offset point 1 with the expected offset spoiled by one cycle: not caught"
      tail -n 5 "$OUT/offset_spoiled.log"
      failed=$((failed + 1))
    fi
  fi
fi

# Resume-limit refusal at its edge, at the full size, because a window that
# close to the limit ends long after the reduced size's three-slot time-out
if [ -n "$only" ] && ! echo " $(echo $offset_sources) " | grep -qF " $only "; then
  echo "resume limit bench does not compile $only"
elif [ $stop -eq 1 ] && [ $failed -ne 0 ]; then
  echo "resume limit bench not run, stopped at the first failure"
else
  echo "building resume limit bench, full size"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_resume_limit -Mdir "$OUT/limit" -o tb_resume_limit \
       $offset_sources "$ROOT/tests/unit/capture/tb_resume_limit.sv" > "$OUT/limit_build.log" 2>&1; then
    cat "$OUT/limit_build.log"
    failed=$((failed + 1))
  else
    point=0
    while read -r args; do
      point=$((point + 1))
      timeout 300 "$OUT/limit/tb_resume_limit" $args > "$OUT/limit$point.log" 2>&1 || true
      summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$OUT/limit$point.log" | tail -n 1)
      if [ -z "$summary" ]; then
        echo "limit case $point ($args): no summary line, the run did not finish"
        failed=$((failed + 1))
        continue
      fi
      grep -E "FAIL" "$OUT/limit$point.log" | head -n 5 || true
      echo "limit case $point ($args): $summary"
      passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    done <<CASES
+offset=2 +phase=0.25 +start=4000 +lag=1620 +expect=refuse
+offset=2 +phase=0.25 +start=1618 +lag=4000 +expect=accept
+offset=160 +phase=0.5 +start=4095 +lag=1485 +expect=refuse
+offset=160 +phase=0.5 +start=2789 +lag=2789 +expect=accept
+offset=12000 +phase=0.75 +start=2620 +lag=0 +expect=refuse
+offset=12000 +phase=0.75 +start=0 +lag=2618 +expect=accept
+offset=-1 +phase=0.25 +start=4095 +lag=1523 +expect=accept
CASES
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
