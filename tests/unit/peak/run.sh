#!/usr/bin/env bash
# Build and run the peak unit tests, short size and full size
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/peak/unit
passed=0
failed=0
full=1
only=""
stop=0

# Options: --short-only, --file to run only if the benches compile that file, --stop to end at the first failure
while [ $# -gt 0 ]; do
  case $1 in
    --short-only) full=0; shift ;;
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--short-only] [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1)); echo "peak unit: $2 passed"
  else
    failed=$((failed + 1)); echo "peak unit: $2 FAILED"
    [ $stop -eq 1 ] && { echo "peak unit: stopped at the first failure"; finish; }
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

for tool in verilator python3 yosys; do
  command -v $tool >/dev/null || { echo "peak unit: $tool not found"; failed=$((failed + 1)); finish; }
done
mkdir -p "$build"

sources=(rtl/peak/lint.vlt rtl/pim_pkg.sv rtl/peak/peak_coeffs_pkg.sv rtl/peak/peak_pkg.sv
         rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv rtl/gen/dsp_multiply.sv
         rtl/peak/peak_square.sv rtl/peak/peak_serial_multiply.sv rtl/peak/peak_map.sv rtl/peak/peak_unit.sv)

if [ -n "$only" ] && ! echo " ${sources[*]} rtl/peak/write_peak_coeffs.py " | grep -qF " $only "; then
  echo "peak unit: no bench compiles $only"
  failed=$((failed + 1))
  finish
fi

# Check that the constants package is what its generator writes
case ${only:-rtl/peak/peak_coeffs_pkg.sv} in
  rtl/peak/peak_coeffs_pkg.sv|rtl/peak/write_peak_coeffs.py)
    python3 rtl/peak/write_peak_coeffs.py --out "$build/peak_coeffs_pkg.sv" > /dev/null &&
      diff -q rtl/peak/peak_coeffs_pkg.sv "$build/peak_coeffs_pkg.sv"
    result $? "constants package current" ;;
  *) echo "peak unit: constants package check skipped, it does not read $only" ;;
esac

# Lint both sizes
for define in "" "-DPIM_SHORT"; do
  verilator --lint-only -Wall $define --top-module peak_unit "${sources[@]}" > "$build/lint$define.log" 2>&1
  result $? "lint ${define:-full size}"
  grep -E '^%(Warning|Error)' "$build/lint$define.log" | head -20
done

# Prove the registered stream decisions of peak_unit equal to their
# definitions by induction. The map search, the FIFO and the synchronizers
# are cut out, so their outputs are free in every cycle.
prove() {
  local unit=$1 log=$2
  yosys -q -l "$log" -p "
    read_slang -DFORMAL $(yosys-config --datdir)/ecp5/cells_bb.v ${sources[*]:1:10} $unit --top peak_unit \
      --empty-blackboxes --blackboxed-module peak_map --blackboxed-module async_fifo \
      --blackboxed-module reset_sync --blackboxed-module sync_bits
    hierarchy -top peak_unit
    delete peak_unit/c:u_map peak_unit/c:u_fifo peak_unit/c:u_wr_hold peak_unit/c:u_rd_hold
    setundef -undriven -anyseq
    prep -top peak_unit
    async2sync
    dffunmap
    select -assert-count 2 t:\$assert
    sat -tempinduct -prove-asserts -set-at 1 rst 1 -seq 1 -maxsteps 8 -verify" > /dev/null 2>&1 &&
    grep -q "Induction step proven: SUCCESS" "$log"
}

case " ${only:-rtl/peak/peak_unit.sv} " in
  " rtl/peak/peak_unit.sv "|" rtl/pim_pkg.sv "|" rtl/peak/peak_pkg.sv ")
    echo "peak unit: proving the stream decisions"
    prove rtl/peak/peak_unit.sv "$build/proof.log"
    result $? "stream decisions proven"

    # A copy whose next stream misses the step out of a written-over stream must fail
    broken=$build/proof_broken
    mkdir -p "$broken"
    sed 's/((walk == W_WAIT \&\& !stream_intact) ||/((1'"'"'b0) ||/' rtl/peak/peak_unit.sv > "$broken/peak_unit.sv"
    if cmp -s rtl/peak/peak_unit.sv "$broken/peak_unit.sv"; then
      echo "peak unit: the broken copy of peak_unit is unchanged"
      result 1 "broken stream decision caught"
    else
      prove "$broken/peak_unit.sv" "$broken/proof.log"
      [ $? -ne 0 ] && grep -q "proof did fail" "$broken/proof.log"
      result $? "broken stream decision caught"
    fi ;;
  *) echo "peak unit: proof skipped, it does not read $only" ;;
esac

# Compile the testbench for one size
compile() {
  local folder=$1; shift
  echo "peak unit: building $folder"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style "$@" --top-module peak_unit_tb \
    -Mdir "$folder/obj" -o peak_unit_tb "${sources[@]}" tests/unit/peak/peak_unit_tb.sv > "$folder/build.log" 2>&1
}

# Run one testbench case and count it as one result
run() {
  local name=$1 binary=$2; shift 2
  echo "peak unit: running $name $*"
  "$binary" "$@" > "$build/$name.log" 2>&1
  local status=$?
  grep -E '^(snapshot|scenario|FAIL|reset|longest|mask lookups|[0-9]+ (passed|of))' "$build/$name.log" | sed "s/^/  /"
  grep -qE '^[0-9]+ passed, 0 failed' "$build/$name.log" || status=1
  result $status "$name"
}

mkdir -p "$build/short"
if compile "$build/short" -DPIM_SHORT; then
  short=$build/short/obj/peak_unit_tb
  run short_sequence "$short" +plan=tests/unit/peak/short.plan +interval=20000
  run short_hold_stalls "$short" +plan=tests/unit/peak/short_hold.plan +interval=20000 +ready=20
  run short_paced_pause "$short" +plan=tests/unit/peak/short.plan +interval=300 +pause=100000
  run short_overrun "$short" +plan=tests/unit/peak/short.plan +interval=300 +allow_drops +expect_drops \
    +require_last
  run corr_reset_mid_map "$short" +plan=tests/unit/peak/short.plan +interval=20000 +reset_corr_at=205000
  run corr_reset_then_pulse "$short" +plan=tests/unit/peak/short.plan +interval=20000 +reset_before_snapshot=2
  run host_reset_mid_traffic "$short" +plan=tests/unit/peak/short.plan +interval=20000 +ready=5 \
    +reset_host_at=245000
  run overwrite_mid_map "$short" +plan=tests/unit/peak/overwrite_mid_map.plan +scenario=overwrite_mid_map
  run overwrite_pending "$short" +plan=tests/unit/peak/overwrite_pending.plan +scenario=overwrite_pending

  # The stream rules must fail when every stream of the overwritten snapshot is demanded
  echo "peak unit: running overwrite_pending +demand_every_stream, which must fail"
  "$short" +plan=tests/unit/peak/overwrite_pending.plan +scenario=overwrite_pending +demand_every_stream \
    > "$build/demand_every_stream.log" 2>&1
  status=$?
  grep -E '^FAIL' "$build/demand_every_stream.log" | head -3 | sed "s/^/  /"
  if [ $status -ne 0 ] && grep -q '^FAIL: snapshot 1 .* of stream 0 missing' "$build/demand_every_stream.log"; then
    result 0 "demand_every_stream caught"
  else
    result 1 "demand_every_stream caught"
  fi

  # A wrong expected record must fail the comparison
  bad=$build/bad_case
  mkdir -p "$bad"
  cp tests/cases/short_basic/maps.hex tests/cases/short_basic/config.txt "$bad/"
  sed '2s/.$/0/;2s/0$/1/' tests/cases/short_basic/detections.hex > "$bad/detections.hex"
  printf 'case %s\nsnapshot 0 0 1 1\n' "$bad" > "$bad/bad.plan"
  echo "peak unit: running bad_expectation, which must fail"
  "$short" +plan="$bad/bad.plan" +interval=20000 > "$build/bad_expectation.log" 2>&1
  status=$?
  grep -E '^FAIL' "$build/bad_expectation.log" | head -3 | sed "s/^/  /"
  if [ $status -ne 0 ] && grep -q '^FAIL' "$build/bad_expectation.log"; then
    result 0 "bad_expectation caught"
  else
    result 1 "bad_expectation caught"
  fi
else
  tail -20 "$build/short/build.log"
  result 1 "short build"
fi

if [ $full -eq 1 ]; then
  mkdir -p "$build/full"
  if compile "$build/full"; then
    # One stream is complete every 86 passes, about 88,700 cycles; allow half of that
    run full_sequence "$build/full/obj/peak_unit_tb" +plan=tests/unit/peak/full.plan +interval=88700 \
      +stream_budget=44350
  else
    tail -20 "$build/full/build.log"
    result 1 "full build"
  fi
fi

finish
