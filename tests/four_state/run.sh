#!/usr/bin/env bash
# Four-state run of the whole card in Icarus, on the design as Yosys elaborates it
set -uo pipefail
cd "$(dirname "$0")/../.."
OUT=build/four_state
WINDOW_US=${WINDOW_US:-200}
mkdir -p $OUT

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "four_state: PASS $1"; }
fail() { failed=$((failed + 1)); echo "four_state: FAIL $1"; }
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

for tool in yosys yosys-config iverilog vvp; do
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
     tests/tb/udp_host.sv tests/four_state/tb_four_state.sv -l $share/simlib.v > $OUT/build.log 2>&1; then
  head -20 $OUT/build.log
  fail "build, see $OUT/build.log"
  finish
fi

# Run one case and judge its closing line
run() {
  local name=$1 expect=$2
  shift 2
  local log=$OUT/$name.log start line
  echo "four_state: running $name ($*)"
  start=$(date +%s)
  vvp -n $OUT/four_state.vvp +window_us=$WINDOW_US "$@" > $log 2>&1
  grep -E 'NOTE|ERROR|answers|round|released|known|checked|FOUR_STATE' $log | head -30 | sed 's/^/  /'
  line=$(grep '^FOUR_STATE' $log | tail -1)
  if [ -z "$line" ]; then
    fail "$name (no result line, see $log)"
  elif [[ "$line" == "FOUR_STATE $expect"* ]]; then
    pass "$name ($(( $(date +%s) - start )) s)"
  else
    fail "$name (expected $expect: $line)"
  fi
}

# The card from power-on, every pin and register checked after the clk_host reset
run power_on PASS +power_on_edge

# Unknowns planted on a pin register and a counter 100 us into the run must be caught
run probe FAIL +power_on_edge +probe_unknown_us=100
if ! grep -q 'ERROR unknown output' $OUT/probe.log || ! grep -q 'answered unknown bits' $OUT/probe.log; then
  fail "probe (a planted unknown was missed by the pin check or the register check)"
fi

finish
