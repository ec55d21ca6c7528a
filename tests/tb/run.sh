#!/usr/bin/env bash
# Top-level testbench: build, run the scenarios, count the results
set -uo pipefail
cd "$(dirname "$0")/../.."
ROOT=$PWD
TB=tests/tb
OUT=build/tb

CI_SCENARIOS="selftest basic all_ones spoiled_model retrain reset_alone pulse_errors config_race clock_loss rxc_stop report protocol power_up
  calibrated mdio offset_limit back_to_back_meta pulse_offset_lead pulse_offset_lag pulse_offset_late tx_tail_error
  map_swap cross_mixed cross_select_race cross_tx_reset rx_overflow guard_sample_move guard_edge_move guard_outage
  guard_resets guard_discards corr_reset_report tx_flag_word tx_flag_sweep excursion_lock_loss"
FULL_CASES="full_basic full_cross"
CROSS_FULL_SCENARIOS="full_cross_records full_cross_select_race full_cross_tx_reset"
RESUME_CASES="resume_tx_100us resume_rx_100us resume_both_100us resume_tx_10ms resume_rx_10ms resume_both_10ms
  resume_both_100us_lag resume_both_100us_lead resume_rx_100us_requalify resume_tx_100us_banks resume_tx_10ms_banks
  resume_rx_100us_refuse"
scenarios=""
seed=1
simulator=verilator
size=short
long=0
plusargs=""
coverage=""
netlist=""
jobs=2
resume=0
cross_full=0
stop=0

usage() {
  echo "usage: $0 [--scenario NAME]... [--seed N] [--long] [--full] [--icarus] [--coverage DIR] [--jobs N]"
  echo "       [--netlist FILE] [--resume] [--cross-full] [--stop]"
  echo "scenarios: $CI_SCENARIOS"
  echo "full size: $FULL_CASES (the basic scenario on each case)"
  echo "full size with --cross-full: $CROSS_FULL_SCENARIOS"
}

while [ $# -gt 0 ]; do
  case $1 in
    --scenario) scenarios="$scenarios ${2//,/ }"; shift 2 ;;
    --seed)     seed=$2; shift 2 ;;
    --long)     long=1; shift ;;
    --full)     size=full; shift ;;
    --resume)   size=full; resume=1; shift ;;
    --cross-full) size=full; cross_full=1; shift ;;
    --icarus)   simulator=icarus; shift ;;
    --plusargs) plusargs="$plusargs $2"; shift 2 ;;
    --coverage) coverage=$2; shift 2 ;;
    --jobs)     jobs=$2; shift 2 ;;
    --netlist)  netlist=$2; jobs=4; shift 2 ;;
    --stop)     stop=1; shift ;;
    -h|--help)  usage; exit 0 ;;
    *)          usage; exit 2 ;;
  esac
done

# A netlist is simulated in Verilator, at either size
if [ -n "$netlist" ] && [ $simulator != verilator ]; then
  echo "run.sh: --netlist takes Verilator only"
  exit 2
fi

# Default sets: the CI set, the full-size snapshot, the Icarus run or the netlist
if [ -z "$scenarios" ]; then
  case $simulator/$size in
    verilator/short) scenarios=$([ -n "$netlist" ] && echo basic || echo "$CI_SCENARIOS") ;;
    verilator/full)  scenarios=$([ $resume = 1 ] && echo "$RESUME_CASES" || { [ $cross_full = 1 ] && echo "$CROSS_FULL_SCENARIOS"; } || { [ -n "$netlist" ] && echo basic || echo "$FULL_CASES"; }) ;;
    *)               scenarios=basic ;;
  esac
  # Leave out the self-test when measuring coverage, since it builds no RTL
  [ -n "$coverage" ] && scenarios=$(echo " $scenarios " | sed 's/ selftest / /')
fi
if [ -n "$coverage" ] && [ $simulator != verilator ]; then
  echo "run.sh: --coverage needs Verilator"
  exit 2
fi

mkdir -p $OUT/logs
passed=0
failed=0
skipped=0
results=()

# Record one result line
result() {
  local name=$1 verdict=$2 detail=$3
  results+=("$(printf '%-14s %-4s %s' "$name" "$verdict" "$detail")")
  case $verdict in
    PASS)    passed=$((passed + 1)) ;;
    SKIP)    skipped=$((skipped + 1)) ;;
    *)       failed=$((failed + 1)) ;;
  esac
  echo "tb: $name $verdict $detail"
}

finish() {
  echo
  for line in "${results[@]}"; do echo "  $line"; done
  [ $skipped -gt 0 ] && echo "$skipped not run after a failure (--stop)"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] && [ "$skipped" -eq 0 ]
  exit $?
}

for tool in verilator python3; do
  command -v $tool >/dev/null || { result tools FAIL "$tool not found"; finish; }
done
if [ $simulator = icarus ]; then
  command -v iverilog >/dev/null || { result tools FAIL "iverilog not found"; finish; }
fi

# Design files: the flow's list, or every RTL file with the packages first
rtl_files() {
  if [ -f flow/files.f ]; then
    grep -v '^\s*$' flow/files.f | grep -v '^\s*//' | grep -v '^\s*#'
  else
    for package in rtl/pim_pkg.sv rtl/host/host_pkg.sv rtl/gen/pim_coeffs_pkg.sv; do
      [ -f $package ] && echo $package
    done
    find rtl -name '*.sv' | sort | grep -v -e '^rtl/pim_pkg.sv$' -e '^rtl/host/host_pkg.sv$' \
      -e '^rtl/gen/pim_coeffs_pkg.sv$'
  fi
}

TB_FILES="$TB/tb_pkg.sv $TB/rgmii_port.sv $TB/udp_host.sv $TB/link_driver.sv $TB/mdio_phy.sv $TB/rgmii_gap_check.sv \
  $TB/pim_tb.sv"
SELFTEST_FILES="$TB/tb_pkg.sv $TB/rgmii_port.sv $TB/udp_host.sv $TB/card_emulator.sv $TB/link_driver.sv \
  $TB/link_checker.sv $TB/mdio_phy.sv $TB/bfm_selftest.sv"
SIM_FILES=$(ls sim/ecp5/*.v sim/ecp5/*.sv 2>/dev/null)
VERILATOR_FLAGS="--binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Wno-MULTIDRIVEN -O2 --x-assign unique --x-initial unique"

# BFM self-test, looped back on itself
if [[ " $scenarios " == *" selftest "* ]]; then
  echo "tb: building the BFM self-test"
  start=$(date +%s)
  mkdir -p $OUT/selftest
  if verilator $VERILATOR_FLAGS --top-module bfm_selftest -Mdir $OUT/selftest/obj -o selftest \
       $SELFTEST_FILES > $OUT/logs/selftest_build.log 2>&1; then
    $OUT/selftest/obj/selftest +dir=$OUT/selftest +seed=$seed > $OUT/logs/selftest.log 2>&1
    grep -E 'pass:|ERROR|provoked|self-test' $OUT/logs/selftest.log | sed 's/^/  /'
    if grep -q '^SELFTEST PASS' $OUT/logs/selftest.log; then
      result selftest PASS "($(grep '^SELFTEST' $OUT/logs/selftest.log | cut -d: -f2-), $(( $(date +%s) - start )) s)"
    else
      result selftest FAIL "(see $OUT/logs/selftest.log)"
    fi
  else
    tail -20 $OUT/logs/selftest_build.log
    result selftest FAIL "(build failed, see $OUT/logs/selftest_build.log)"
  fi
  scenarios=$(echo " $scenarios " | sed 's/ selftest / /')
fi
scenarios=$(echo $scenarios)
[ -z "$scenarios" ] && finish

# The card itself
if [ ! -f rtl/top/pim_top.sv ]; then
  for name in $scenarios; do result $name FAIL "(rtl/top/pim_top.sv is missing)"; done
  finish
fi

# Cases: the committed ones and the extra ones built with the model
if [ $size = full ]; then
  defines=""
  main_case=$ROOT/tests/cases/$([ $resume = 1 ] && echo full_resume_limit || echo full_basic)
  limit_us=400000
else
  defines="-DPIM_SHORT"
  main_case=$ROOT/tests/cases/short_basic
  limit_us=$([ $long = 1 ] && echo 200000 || echo 40000)
fi
echo "tb: building extra cases with the model"
if ! python3 $TB/make_cases.py $OUT/cases > $OUT/logs/make_cases.log 2>&1; then
  cat $OUT/logs/make_cases.log
  for name in $scenarios; do result $name FAIL "(extra cases could not be built)"; done
  finish
fi
sed 's/^/  /' $OUT/logs/make_cases.log
if ! python3 $TB/make_report_cases.py $OUT/cases > $OUT/logs/make_report_cases.log 2>&1; then
  cat $OUT/logs/make_report_cases.log
  for name in $scenarios; do result $name FAIL "(extra cases could not be built)"; done
  finish
fi
sed 's/^/  /' $OUT/logs/make_report_cases.log

# Committed cross-term cases, checked against the model, and the list of the selections beside short_cross
if ! python3 $TB/make_cross_cases.py --check > $OUT/logs/make_cross_cases.log 2>&1; then
  tail -5 $OUT/logs/make_cross_cases.log
  for name in $scenarios; do result $name FAIL "(the model no longer rebuilds the cross-term cases)"; done
  finish
fi
grep '^make_cross_cases' $OUT/logs/make_cross_cases.log | sed 's/^/  /'

# Committed case of the TX error flag scenarios, checked against the model
if ! python3 $TB/make_flag_cases.py --check > $OUT/logs/make_flag_cases.log 2>&1; then
  tail -5 $OUT/logs/make_flag_cases.log
  for name in $scenarios; do result $name FAIL "(the model no longer rebuilds short_tx_flag)"; done
  finish
fi
sed 's/^/  /' $OUT/logs/make_flag_cases.log

# Full-size cross-term cases on the link data of full_cross, checked against the model
if [ $size = full ] && [[ " $scenarios " == *" full_cross_"* ]]; then
  if ! python3 $TB/make_cross_full_cases.py --check > $OUT/logs/make_cross_full_cases.log 2>&1; then
    tail -5 $OUT/logs/make_cross_full_cases.log
    for name in $scenarios; do result $name FAIL "(the model no longer rebuilds the full-size cross-term cases)"; done
    finish
  fi
  grep '^make_cross_full_cases' $OUT/logs/make_cross_full_cases.log | sed 's/^/  /'
  for name in full_cross_threshold16 full_cross_c6_threshold16; do
    echo $ROOT/tests/cases/$name
  done > $OUT/cases/full_cross_cases.txt
fi
for name in short_cross_threshold16 short_cross_c6 short_cross_c6_threshold16 short_cross_im5 \
    short_cross_im5_threshold16 short_cross_f0 short_cross_f0_threshold16; do
  echo $ROOT/tests/cases/$name
done > $OUT/cases/cross_cases.txt

# Build
files=$(rtl_files)
design_flags=""

# A synthesized netlist replaces the design files. Its LUT, carry, flip-flop and
# distributed RAM cells come from the cell library of the installed Yosys and
# its tristate buffer from the generic cell library, both read as libraries so
# that the EBR and multiplier models of sim/ecp5 take precedence over the
# blackboxes declared there.
if [ -n "$netlist" ]; then
  command -v yosys-config >/dev/null || { for name in $scenarios; do result $name FAIL "(yosys-config not found)"; done; finish; }
  share=$(yosys-config --datdir)
  files="rtl/pim_pkg.sv $netlist"
  design_flags="-I$share/ecp5 -v $share/ecp5/cells_sim.v -v $share/simcells.v -Wno-MODDUP -DPIM_TB_NETLIST"

  # Compile the model at -O1, because -Os takes over an hour on the largest
  # evaluation functions of the netlist
  design_flags="$design_flags -MAKEFLAGS OPT_FAST=-O1"
  files_checked="$files $share/ecp5/cells_sim.v $share/simcells.v"
fi
missing=$(for f in ${files_checked:-$files}; do [ -f $f ] || echo $f; done)
if [ -n "$missing" ]; then
  for name in $scenarios; do result $name FAIL "(missing design files: $(echo $missing))"; done
  finish
fi
variant=$simulator-$([ -n "$netlist" ] && echo netlist$([ $size = full ] && echo -full) || echo $size)
if [ -n "$coverage" ]; then
  variant=$variant-coverage
  design_flags="$design_flags --coverage-line"
  mkdir -p $coverage
fi
build=$OUT/$variant
mkdir -p $build
if [ -n "$netlist" ]; then
  echo "tb: building pim_tb with $simulator on the netlist $netlist"
else
  echo "tb: building pim_tb with $simulator ($size size, $(echo $files | wc -w) design files)"
fi
start=$(date +%s)

# Skip the build when no source and no option changed since the last one. The build thread count is left
# out, since it does not change the model, so that runs with other --jobs share one build.
stamp=$( (echo "$simulator $size $defines ${VERILATOR_FLAGS/-j $jobs /}${design_flags:+ $design_flags}"; cat ${files_checked:-$files} $SIM_FILES $TB_FILES $TB/scenarios*.svh) | sha1sum | cut -c1-40)
if [ -f $build/stamp ] && [ "$(cat $build/stamp)" = "$stamp" ]; then
  echo "tb: sources unchanged since the last build"
  status=0
  if [ $simulator = verilator ]; then binary="$build/obj/pim_tb"; else binary="vvp -n $build/pim_tb.vvp"; fi
elif [ $simulator = verilator ]; then
  verilator $VERILATOR_FLAGS $design_flags $defines -Isim/ecp5 -I$TB --top-module pim_tb -Mdir $build/obj -o pim_tb \
    $files $SIM_FILES $TB_FILES > $OUT/logs/build_$variant.log 2>&1
  status=$?
  binary="$build/obj/pim_tb"
else
  printf '`timescale 1ns/1ps\n' > $build/timescale.v
  iverilog -g2012 $defines -Isim/ecp5 -I$TB -s pim_tb -o $build/pim_tb.vvp $build/timescale.v \
    $files $SIM_FILES $TB_FILES > $OUT/logs/build_$variant.log 2>&1
  status=$?
  binary="vvp -n $build/pim_tb.vvp"
fi
if [ $status -ne 0 ]; then
  rm -f $build/stamp
  grep -E -m 30 'Error|error' $OUT/logs/build_$variant.log
  for name in $scenarios; do result $name FAIL "(build failed, see $OUT/logs/build_$variant.log)"; done
  finish
fi
echo $stamp > $build/stamp
echo "tb: built in $(( $(date +%s) - start )) s"

# Resume cases, four side by side, each judged by its own log
if [ $resume = 1 ]; then
  launched=""
  for name in $scenarios; do
    case $(echo $name | cut -d_ -f3) in
      100us) outage=100 ;;
      10ms)  outage=10000 ;;
      *) result $name FAIL "(not a resume case: $(echo $RESUME_CASES))"; continue ;;
    esac
    link=$(echo $name | cut -d_ -f2)

    # Cases with a late or early RX pulse, a clock that stops again in qualification, both banks in use, or a
    # setting that the card must refuse. Their options come before the defaults, so they take precedence.
    case $(echo $name | cut -d_ -f4) in
      "")        options="" ;;
      lag)       options="+rx_offset_ns=125500 +rx_returns_last +case=$ROOT/tests/cases/full_resume_rx_lag" ;;
      lead)      options="+rx_offset_ns=-123300 +rx_returns_last" ;;
      requalify) options="+resume_kind=requalify" ;;
      banks)     options="+resume_kind=banks" ;;
      refuse)    options="+resume_kind=refuse +refuse_start=1011 +rx_offset_ns=125500 +case=$ROOT/tests/cases/full_resume_rx_lag" ;;
      *) result $name FAIL "(not a resume case: $(echo $RESUME_CASES))"; continue ;;
    esac
    args="$options +scenario=resume +resume_link=$link +outage_us=$outage +seed=$seed +case=$main_case +limit_us=$limit_us"
    # The RX pulse leads the TX pulse, so START_OFFSET + LAG_OFFSET may reach its limit. Plusargs given to
    # the script come first and take precedence.
    args="$args +phy_early +rx_offset_ns=-800 +IDDRX2F_RESET_SKEW_PS=3000 +verilator+rand+reset+2 +verilator+seed+$seed"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    echo "tb: running $name"
    launched="$launched $name"
    rm -f $OUT/logs/$name-$variant.log
    ( start=$(date +%s)
      $binary $plusargs $args > $OUT/logs/$name-$variant.log 2>&1
      echo "wall time $(( $(date +%s) - start )) s" >> $OUT/logs/$name-$variant.log
      echo "tb: $name finished after $(( $(date +%s) - start )) s" ) &
  done
  wait
  for name in $launched; do
    log=$OUT/logs/$name-$variant.log
    grep -E '^RESUME|ERROR|%Error' $log | sed 's/^/  /'
    line=$(grep '^SCENARIO' $log | tail -1)
    if [[ "$line" == *" PASS:"* ]]; then
      result $name PASS "(${line#*PASS: }, $(tail -1 $log))"
    else
      result $name FAIL "(${line:-no result line}, see $log)"
    fi
  done
  finish
fi

# Run one scenario in its own process and leave its verdict beside its log
verdict() {
  echo "$2 $3" > $OUT/logs/$1-$variant.verdict
}

run_scenario() {
  local name=$1 log args initial line elapsed start
  log=$OUT/logs/$name-$variant.log
  args="+scenario=$name +seed=$seed +case=$main_case +limit_us=$limit_us"
  [ $long = 1 ] && args="$args +long"
  # Only power_up waits out the PHY reset of 10 ms; the others let the PHY answer from the start
  [ $name != power_up ] && args="$args +phy_early"
  [ -n "$plusargs" ] && args="$args $plusargs"
  case $name in
    basic|all_ones|spoiled_model|power_up|retrain|reset_alone|pulse_errors|clock_loss|pulse_offset_late|tx_tail_error|map_swap)
      [ $size = short ] && args="$args +alternate=$ROOT/$OUT/cases/short_alternate" ;;
    config_race|offset_limit)
      args="$args +race_list=$ROOT/$OUT/cases/race_cases.txt" ;;
    calibrated)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_calibrated} +report_list=$ROOT/$OUT/cases/calibrated_cases.txt" ;;
    report)
      [ $size = short ] && args="$args +alternate=$ROOT/$OUT/cases/short_alternate +report_list=$ROOT/$OUT/cases/report_cases.txt" ;;
    back_to_back_meta)
      printf '%s\n' $ROOT/tests/cases/short_calibrated_s150_l33 $ROOT/tests/cases/short_calibrated_s90_l35 > $OUT/cases/meta_cases.txt
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_calibrated} +race_list=$ROOT/$OUT/cases/meta_cases.txt" ;;
    # Full-size snapshots also send their reports, and every header's pulse offset is judged
    full_basic|full_cross)
      [ $size = full ] && args="${args/+scenario=$name/+scenario=basic} +report_headers" && args="${args/+case=$main_case/+case=$ROOT/tests/cases/$name}" ;;
    full_cross_records|full_cross_select_race|full_cross_tx_reset)
      [ $size = full ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/full_cross} +cross_list=$ROOT/$OUT/cases/full_cross_cases.txt" ;;
    cross_mixed|cross_select_race|cross_tx_reset)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_cross} +cross_list=$ROOT/$OUT/cases/cross_cases.txt" ;;
    pulse_offset_lead|pulse_offset_lag)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_lead} +alternate=$ROOT/tests/cases/short_lead_alternate" ;;
    guard_sample_move|guard_outage|guard_resets)
      args="$args +rx_offset_ns=1000" ;;
    # The RX pulse 9 us behind the TX pulse, 0.5 us inside the half-slot edge of the short slot, and 3 us ahead
    guard_edge_move)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_guard} +rx_offset_ns=9000" ;;
    guard_discards)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_guard} +rx_offset_ns=-3000" ;;
    corr_reset_report)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/$OUT/cases/short_reset_shift14_threshold0} +report_list=$ROOT/$OUT/cases/corr_reset_cases.txt" ;;
    tx_flag_word|tx_flag_sweep)
      [ $size = short ] && args="${args/+case=$main_case/+case=$ROOT/tests/cases/short_tx_flag}" ;;
  esac
  # Every gearbox reset release gets its own routing skew of up to 3 ns
  args="$args +IDDRX2F_RESET_SKEW_PS=3000"
  # Start every variable without an initial value at random, or at all ones for all_ones
  initial=2
  if [ $name = all_ones ]; then
    args="${args/+scenario=all_ones/+scenario=basic}"
    initial=1
  fi
  [ $simulator = verilator ] && args="$args +verilator+rand+reset+$initial +verilator+seed+$seed"
  if [ -n "$coverage" ]; then
    rm -f $coverage/$name.dat
    args="$args +verilator+coverage+file+$coverage/$name.dat"
  fi
  # spoiled_model is basic against a model with one word changed, and must fail on that word
  if [ $name = spoiled_model ]; then
    args="${args/+scenario=spoiled_model/+scenario=basic} +spoil_expected=100"
  fi
  start=$(date +%s)
  $binary $args > $log 2>&1 &
  echo $! > $OUT/logs/$name-$variant.pid
  wait $!
  rm -f $OUT/logs/$name-$variant.pid
  line=$(grep '^SCENARIO' $log | tail -1)
  elapsed=$(( $(date +%s) - start ))
  if [ -f $OUT/logs/$name-$variant.stopped ]; then
    verdict $name SKIP "(stopped after $elapsed s, since another scenario failed)"
    return
  fi
  if [ $name = spoiled_model ]; then
    if [[ "$line" == *" FAIL: 2 errors"* ]] && [ "$(grep -c 'differs from .* in 1 of 768 words' $log)" = 2 ]; then
      verdict $name PASS "(both map sets failed on the spoiled word, $elapsed s)"
    else
      verdict $name FAIL "(the spoiled word was not reported as expected, see $log)"
    fi
    return
  fi
  if [[ "$line" == *" PASS:"* ]]; then
    verdict $name PASS "(${line#*PASS: }, $elapsed s)"
  elif [ -n "$line" ]; then
    verdict $name FAIL "(${line#*FAIL: }, $elapsed s, see $log)"
  else
    verdict $name FAIL "(no result line, see $log)"
  fi
}

# Run the scenarios side by side, as many at a time as jobs, and report them
# in order with the lines of interest from each log
# With --stop, the first failure stops the scenarios that still run and
# launches no more
failure_seen() {
  [ $stop = 1 ] && grep -qv '^PASS' $OUT/logs/*-$variant.verdict 2>/dev/null
}

stop_running() {
  local pid_file name
  for pid_file in $OUT/logs/*-$variant.pid; do
    [ -f "$pid_file" ] || continue
    name=$(basename $pid_file -$variant.pid)
    touch $OUT/logs/$name-$variant.stopped
    kill $(cat $pid_file) 2>/dev/null
  done
}

rm -f $OUT/logs/*-$variant.verdict $OUT/logs/*-$variant.stopped $OUT/logs/*-$variant.pid
launched=""
for name in $scenarios; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ] && ! failure_seen; do wait -n; done
  failure_seen && break
  echo "tb: running $name"
  launched="$launched $name"
  run_scenario $name &
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
  failure_seen && stop_running
  wait -n
done
wait
for name in $scenarios; do
  if [[ " $launched " != *" $name "* ]]; then
    result $name SKIP "(not run, since another scenario failed)"
    continue
  fi
  log=$OUT/logs/$name-$variant.log
  grep -E 'ERROR|NOTE|DP16KD|MULT18X18D|matches|links up|done|accepted|answers|REPORT|RATE|landed|equals the model|equal to the model|SCENARIO|RGMII transmit|rx_overflow:|%Error|guard|relock|DISCARDS \+|reset:|sum 5|sweep|bad word|STATUS \[10\]' $log 2>/dev/null \
    | sed 's/^/  /'
  if [ -f $OUT/logs/$name-$variant.verdict ]; then
    read verdict detail < $OUT/logs/$name-$variant.verdict
    result $name $verdict "$detail"
  else
    result $name FAIL "(no verdict, see $log)"
  fi
done
finish
