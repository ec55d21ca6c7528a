#!/usr/bin/env bash
# Four-state run of the whole card in Icarus, on the design as Yosys elaborates it
set -uo pipefail
cd "$(dirname "$0")/../.."
OUT=build/four_state
LIMIT_US=${LIMIT_US:-3000}
mkdir -p $OUT

passed=0
failed=0
skipped=0
pass() { passed=$((passed + 1)); echo "four_state: PASS $1"; }
fail() { failed=$((failed + 1)); echo "four_state: FAIL $1"; }
finish() {
  if [ "$skipped" -gt 0 ]; then
    echo "$passed passed, $failed failed, $skipped not run"
  else
    echo "$passed passed, $failed failed"
  fi
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

for tool in yosys yosys-config iverilog vvp python3; do
  command -v $tool >/dev/null || { fail "$tool not found"; finish; }
done
share=$(yosys-config --datdir)

# Elaborate with the front end of flow/synth.ys at the short size, then keep
# every process as a register or a multiplexer
bash flow/make_filelist.sh || { fail "file list"; finish; }
front=$(grep -E '^(read_slang|hierarchy) ' flow/synth.ys | sed 's/^read_slang /read_slang -DPIM_SHORT /')
if [ "$(echo "$front" | grep -c .)" != 2 ]; then
  fail "flow/synth.ys no longer has one read_slang and one hierarchy line"
  finish
fi
printf '%s\nproc\nwrite_verilog -noattr %s\n' "$front" $OUT/pim_top_elaborated.v > $OUT/elaborate.ys
echo "four_state: elaborating"
sed 's/^/  /' $OUT/elaborate.ys
if ! yosys -q -l $OUT/yosys.log -s $OUT/elaborate.ys > /dev/null 2>&1; then
  fail "elaboration, see $OUT/yosys.log"
  finish
fi

# Build; the generic cell library supplies the multiplexer cells that the writer leaves as instances
echo "four_state: building with Icarus"
printf '`timescale 1ns/1ps\n' > $OUT/timescale.v
if ! iverilog -g2012 -DPIM_SHORT -Isim/ecp5 -s tb_four_state -o $OUT/four_state.vvp $OUT/timescale.v \
     rtl/pim_pkg.sv $OUT/pim_top_elaborated.v sim/ecp5/*.v tests/tb/tb_pkg.sv tests/tb/rgmii_port.sv \
     tests/tb/udp_host.sv tests/tb/link_driver.sv tests/four_state/tb_four_state.sv -l $share/simlib.v \
     > $OUT/build.log 2>&1; then
  head -20 $OUT/build.log
  fail "build, see $OUT/build.log"
  finish
fi

# Build the low-threshold detections of short_basic with the model, so that a
# report fills three fragments
echo "four_state: building the case with the model"
if ! python3 tests/tb/make_cases.py $OUT/cases > $OUT/make_cases.log 2>&1; then
  cat $OUT/make_cases.log
  fail "case, see $OUT/make_cases.log"
  finish
fi
CASE=$OUT/cases/short_basic_threshold16

# Run one case in the foreground
run_one() {
  local name=$1 start=$(date +%s)
  shift
  echo "four_state: starting $name ($*)"
  vvp -n $OUT/four_state.vvp +case=$CASE +limit_us=$LIMIT_US "$@" > $OUT/$name.log 2>&1
  echo "four_state: $name finished after $(( $(date +%s) - start )) s"
}

# Judge a finished run by its closing line
judge() {
  local name=$1 expect=$2 log=$OUT/$1.log line
  grep -E 'NOTE|ERROR|planted|round|released|held|armed|complete|report of|words read|checked|FOUR_STATE' $log \
    | head -30 | sed "s/^/  $name: /"
  line=$(grep '^FOUR_STATE' $log | tail -1)
  if [ -z "$line" ]; then
    echo "four_state: $name has no result line, see $log"
    return 1
  elif [[ "$line" != "FOUR_STATE $expect"* ]]; then
    echo "four_state: $name expected $expect, got: $line"
    return 1
  fi
}

# Judge a run with planted unknowns: it must fail, and each planted unknown
# must be caught by its own check
probe() {
  local name=$1 caught=1 pattern
  shift
  if judge $name FAIL; then
    for pattern in "$@"; do
      if grep -q "$pattern" $OUT/$name.log; then
        echo "four_state: $name caught by '$pattern'"
      else
        echo "four_state: no '$pattern' in $OUT/$name.log"
        caught=0
      fi
    done
  else
    caught=0
  fi
  if [ $caught = 1 ]; then pass "$name (every planted unknown caught)"; else fail $name; fi
}

# The card from power-on with traffic, beside five runs with planted
# unknowns, longest first and at most JOBS at a time. Each planted run ends
# once its checks have fired: unknowns on the phy_reset_n register and the TX
# clock loss counter before the first register round, on the reply read data
# of one response frame followed by a clean register round, on the map read
# data of the last map, on the generation register of the report stream, and
# on one byte of the received report. The last two stop the link clocks once
# the map set is read, which makes the rest of the run about ten times quicker.
# RUNS picks some of them by name.
JOBS=${JOBS:-3}
RUNS=${RUNS:-traffic probe_report probe_datagram probe_map probe_registers probe_transmit}
runs=(
  "traffic +power_on_edge"
  "probe_report +power_on_edge +probe_report +stop_links"
  "probe_datagram +power_on_edge +probe_datagram +stop_links"
  "probe_map +power_on_edge +probe_map"
  "probe_registers +power_on_edge +probe_unknown_us=20"
  "probe_transmit +power_on_edge +probe_transmit"
)
for entry in "${runs[@]}"; do
  name=${entry%% *}
  [[ " $RUNS " == *" $name "* ]] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n; done
  run_one $entry &
done
wait

# Judge each run that was made; a run left out by RUNS is named, never passed
selected() { [[ " $RUNS " == *" $1 "* ]] || { echo "four_state: $1 not run (RUNS)"; skipped=$((skipped + 1)); false; }; }
if selected traffic; then
  if judge traffic PASS; then pass traffic; else fail traffic; fi
fi
selected probe_registers && probe probe_registers 'ERROR unknown output' 'answered unknown bits'
selected probe_transmit && probe probe_transmit 'planted frame caught' \
  'after the planted frame: [1-9][0-9]* frames, 0 errors, 0 unknown pin changes'
selected probe_map && probe probe_map 'has unknown bits'
selected probe_report && probe probe_report 'ERROR unknown output' 'report byte [0-9]* is unknown'
selected probe_datagram && probe probe_datagram 'report byte [0-9]* is unknown'

finish
