#!/bin/sh
# Build and run the basis generator unit tests
set -u

cd "$(dirname "$0")/../../.."
out=build/gen/unit
mkdir -p "$out"
passed=0
failed=0
misses=""

# Options: --file runs only the benches that compile that file, --stop ends at the first failure
only=""
stop=0
while [ $# -gt 0 ]; do
  case $1 in
    --file) only=$2; shift 2 ;;
    --stop) stop=1; shift ;;
    *) echo "usage: $0 [--file rtl/FILE] [--stop]"; exit 2 ;;
  esac
done

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() {
  failed=$((failed + 1)); misses="$misses\n  $1"; echo "FAIL $1"
  if [ $stop -eq 1 ]; then
    echo "stopped at the first failure"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# True when the given sources hold the file of --file, or without --file
uses() {
  [ -z "$only" ] && return 0
  case " $(echo "$@") " in *" $only "*) return 0 ;; esac
  return 1
}
skip() { echo "skip: $1 does not compile $only"; }

packages="rtl/pim_pkg.sv rtl/gen/pim_coeffs_pkg.sv rtl/gen/csd_pkg.sv"
generator="$packages rtl/gen/csd_sum.sv rtl/gen/dsp_multiply.sv rtl/gen/halfband_interpolator.sv
  rtl/gen/mixer.sv rtl/gen/im_products.sv rtl/gen/first_decimator.sv rtl/gen/second_decimator.sv
  rtl/gen/nco.sv rtl/gen/basis_generator.sv rtl/gen/basis_generators.sv"

for tool in verilator yosys python3 iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# Lint the generators
echo "lint: basis_generators"
if ! uses $generator; then
  skip lint
elif verilator --lint-only -Wall tests/unit/gen/lint.vlt $generator --top-module basis_generators \
     > "$out/lint.log" 2>&1; then
  pass "lint"
else
  cat "$out/lint.log"
  fail "lint"
fi

# Build one testbench
build() {
  name=$1
  shift
  echo "build: $name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itests/unit/gen \
    --Mdir "$out/$name" -o tb "$@" tests/unit/gen/${name%-netlist}.sv --top-module ${name%-netlist} \
    > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; return 1; }
}

# Run one testbench, expecting it to pass or, with a corrupted reference, to fail
check() {
  label=$1
  expect=$2
  name=$3
  shift 3
  echo "run: $label"
  if "$out/$name/tb" "$@" > "$out/$label.log" 2>&1; then result=pass; else result=fail; fi
  grep -E "passed, .* failed|FAIL" "$out/$label.log" | head -4
  if ! grep -qE "^[0-9]+ passed, [0-9]+ failed" "$out/$label.log"; then result=crash; fi
  if [ "$result" = "$expect" ]; then pass "$label"; else fail "$label (expected $expect, got $result)"; fi
}

# Filters alone, and the NCO table
for unit in interpolator first_decimator second_decimator; do
  case $unit in
    interpolator) sources="$packages rtl/gen/csd_sum.sv rtl/gen/halfband_interpolator.sv" ;;
    first_decimator) sources="$packages rtl/gen/csd_sum.sv rtl/gen/first_decimator.sv" ;;
    second_decimator) sources="$packages rtl/gen/csd_sum.sv rtl/gen/second_decimator.sv" ;;
  esac
  uses $sources || { skip tb_$unit; continue; }
  if build tb_$unit $sources; then
    check "$unit" pass tb_$unit
    check "$unit-corrupted" fail tb_$unit +corrupt=123
  else
    fail "build tb_$unit"
  fi
done

# Second decimator as synthesized, which checks the mapping of its history
# into distributed RAM, on the device's own cell models
cells=$(yosys-config --datdir)/ecp5
netlist=$out/second_decimator_netlist.v
echo "synthesis: second_decimator"
if ! uses $packages rtl/gen/csd_sum.sv rtl/gen/second_decimator.sv; then
  skip second_decimator-netlist
elif yosys -q -l "$out/second_decimator_synth.log" -p "
     read_slang $cells/cells_bb.v $packages rtl/gen/csd_sum.sv rtl/gen/second_decimator.sv --top second_decimator --empty-blackboxes
     synth_ecp5 -top second_decimator -nowidelut
     write_verilog -noattr $netlist" > /dev/null 2>&1 \
   && grep -q TRELLIS_DPR16X4 $netlist; then
  if build tb_second_decimator-netlist $packages -I$cells $cells/cells_sim.v $netlist; then
    check "second_decimator-netlist" pass tb_second_decimator-netlist
    check "second_decimator-netlist-corrupted" fail tb_second_decimator-netlist +corrupt=123
  else
    fail "build tb_second_decimator-netlist"
  fi
else
  fail "synthesis of second_decimator (or no TRELLIS_DPR16X4 in its netlist)"
fi

table=tests/cases/generator/nco_table.hex
if ! uses rtl/gen/nco.sv; then
  skip tb_nco
elif build tb_nco rtl/gen/nco.sv; then
  check "nco" pass tb_nco +table=$table
  check "nco-corrupted" fail tb_nco +table=$table +corrupt=300
else
  fail "build tb_nco"
fi

# NCO as synthesized, its EBR read through a model of the table layout
netlist=$out/nco_netlist.v
echo "synthesis: nco"
if ! uses rtl/gen/nco.sv; then
  skip nco-netlist
elif yosys -q -l "$out/nco_synth.log" -p "
     read_slang $cells/cells_bb.v rtl/gen/nco.sv --top nco --empty-blackboxes
     synth_ecp5 -top nco -nowidelut
     chtype -map DP16KD ebr_read_model
     write_verilog -noattr $netlist" > /dev/null 2>&1 \
   && grep -q 'REGMODE_A("OUTREG")' $netlist && grep -q 'REGMODE_B("OUTREG")' $netlist; then
  if build tb_nco-netlist -I$cells $cells/cells_sim.v $netlist tests/unit/gen/ebr_read_model.sv; then
    check "nco-netlist" pass tb_nco-netlist +table=$table
    check "nco-netlist-corrupted" fail tb_nco-netlist +table=$table +corrupt=300
  else
    fail "build tb_nco-netlist"
  fi
else
  fail "synthesis of nco (or an EBR without its output registers)"
fi

# Whole generators against the model's vectors
settings() {
  python3 -c "
import json, sys
s = json.load(open(sys.argv[1]))
print('+increment=%d' % s['nco_increment'], ' '.join('+shift%d=%d' % (t, v) for t, v in enumerate(s['norm_shift'])),
      '+select=%d' % s['basis_select'])
" "$1/settings.json"
}

if ! uses $generator; then
  skip tb_basis_generators
elif build tb_basis_generators $generator; then
  cases=$(ls -d tests/cases/generator/*/ 2>/dev/null | sed 's|/$||')
  [ -n "$cases" ] || fail "no generator cases in tests/cases/generator"
  for case in $cases; do
    check "generator-$(basename $case)" pass tb_basis_generators +case=$case $(settings $case)
  done

  # Random gaps between input samples
  case=tests/cases/generator/traffic
  check "generator-traffic-gaps" pass tb_basis_generators +case=$case $(settings $case) +gaps=1
  check "generator-traffic-corrupted" fail tb_basis_generators +case=$case $(settings $case) +corrupt=700
  case=tests/cases/generator/reanchor
  check "generator-reanchor-gaps" pass tb_basis_generators +case=$case $(settings $case) +gaps=1

  # Cross terms with gaps, and against the expected words of the other partner
  for name in cross_next_0f cross_corners_6b cross_reanchor_3c; do
    case=tests/cases/generator/$name
    check "generator-$name-gaps" pass tb_basis_generators +case=$case $(settings $case) +gaps=1
  done
  case=tests/cases/generator/cross_wrap_11
  check "generator-cross_wrap_11-partner-swapped" fail tb_basis_generators +case=$case \
    $(settings $case | sed 's/+select=17/+select=1/')
  case=tests/cases/generator/cross_wrap_08
  check "generator-cross_wrap_08-partner-swapped" fail tb_basis_generators +case=$case \
    $(settings $case | sed 's/+select=8/+select=136/')
else
  fail "build tb_basis_generators"
fi

# Resets with slot pulses in flight
if ! uses $generator; then
  skip tb_reset_in_flight
elif build tb_reset_in_flight $generator; then
  check "reset-in-flight" pass tb_reset_in_flight
  check "reset-in-flight-corrupted" fail tb_reset_in_flight +corrupt=1
else
  fail "build tb_reset_in_flight"
fi

# Run the four-state bench, expecting it to pass or fail
icarus() {
  label=$1
  expect=$2
  shift 2
  echo "run: $label"
  if vvp -n "$out/tb_power_on.vvp" "$@" > "$out/$label.log" 2>&1; then result=pass; else result=fail; fi
  grep -E "passed, .* failed|FAIL" "$out/$label.log" | head -4
  if ! grep -qE "^[0-9]+ passed, [0-9]+ failed" "$out/$label.log"; then result=crash; fi
  if [ "$result" = "$expect" ]; then pass "$label"; else fail "$label (expected $expect, got $result)"; fi
}

# Generators from power-on in Icarus, which rejects the RTL, so on the
# design as Yosys elaborates it with every register and RAM without reset
# unknown. A reset of 4 cycles leaves the adder trees' control stages
# unknown, which the unknown check must see.
if ! uses $generator; then
  skip tb_power_on
else
  echo "elaboration: basis_generators for Icarus"
  printf '`timescale 1ns/1ps\n' > "$out/timescale.v"
  if yosys -q -l "$out/power_on_elaborate.log" -p "
       read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $generator) --top basis_generators --empty-blackboxes
       hierarchy -check -top basis_generators
       proc
       write_verilog -noattr $out/generators_elaborated.v" > /dev/null 2>&1 \
     && iverilog -g2012 -s tb_power_on -o "$out/tb_power_on.vvp" "$out/timescale.v" \
          "$out/generators_elaborated.v" sim/ecp5/MULT18X18D.v sim/ecp5/DP16KD.v tests/unit/gen/tb_power_on.sv \
          -l "$(yosys-config --datdir)/simlib.v" > "$out/tb_power_on.build.log" 2>&1; then
    icarus "power-on" pass
    icarus "power-on-corrupted" fail +corrupt=1
    icarus "power-on-short-reset" fail +reset_cycles=4
    if ! grep -q "out_valid or out_pulse unknown" "$out/power-on-short-reset.log"; then
      fail "power-on-short-reset did not fail on an unknown control"
    fi
  else
    tail -5 "$out/power_on_elaborate.log" "$out/tb_power_on.build.log" 2> /dev/null
    fail "elaboration or build of tb_power_on"
  fi
fi

# Settings updates against the capture engine's guard
guard() {
  label=$1
  expect=$2
  shift 2
  check "$label" $expect tb_settings_guard "$@"
  grep -E "^(guard|anchor|missed|flag|pulse) " "$out/$label.log"
}

# Run the guard test on a bad input, where it must miss exactly the given kinds
guard_miss() {
  label=$1
  kinds=$2
  shift 2
  echo "run: $label"
  if "$out/tb_settings_guard/tb" "$@" > "$out/$label.log" 2>&1; then result=pass; else result=fail; fi
  grep -E "^(guard|anchor|missed|flag|pulse) " "$out/$label.log"
  seen=$(grep -E "^missed " "$out/$label.log" | awk '{print $2}' | xargs)
  if [ $result = fail ] && [ "$seen" = "$kinds" ]; then
    pass "$label"
  else
    fail "$label (expected misses of $kinds, got $result with misses of ${seen:-none})"
  fi
}

if ! uses $generator rtl/lib/sync_bits.sv rtl/lib/settings_sync.sv rtl/capture/capture_tx.sv; then
  skip tb_settings_guard
elif build tb_settings_guard -j 2 $generator rtl/lib/sync_bits.sv rtl/lib/settings_sync.sv \
     rtl/capture/capture_tx.sv; then
  for name in traffic random_moderate full_scale; do
    case=tests/cases/generator/$name
    guard "settings-guard-$name" pass +case=$case $(settings $case)
  done

  # Take the other decimation grid after the odd pulse spacing at input 1017
  case=tests/cases/generator/reanchor
  guard "settings-guard-reanchor" pass +case=$case $(settings $case) +switch=3100
  case=tests/cases/generator/traffic
  guard "settings-guard-gaps" pass +case=$case $(settings $case) +gaps=1

  # Change on every cycle from 160 before to 144 after a slot pulse input
  guard "settings-guard-pulse" pass +case=$case $(settings $case) +early=160 +late=144

  # Counts for acceptance with a guard of 40 and no wait, with no wait, with
  # a guard of 16, and with the wait ending at the first pulse after the update
  guard_miss "settings-guard-short-span" "shift0 shift1 shift2 shift3 nco nco-anchor cross-next cross-prev" \
    +case=$case $(settings $case) +filter_span=40 +anchor_event=0
  guard_miss "settings-guard-no-anchor" "shift0 shift1 shift2 shift3 nco nco-anchor cross-next cross-prev" \
    +case=$case $(settings $case) +anchor_event=0
  guard_miss "settings-guard-phase-span" nco-anchor +case=$case $(settings $case) +filter_span=16
  guard_miss "settings-guard-no-delay" "shift0 shift1 shift2 shift3 nco-anchor cross-next cross-prev" \
    +case=$case $(settings $case) +early=0 +late=144 +stride=3 +anchor_cycles=0
else
  fail "build tb_settings_guard"
fi

[ $((passed + failed)) -gt 0 ] || fail "no bench compiles $only"
[ $failed -eq 0 ] || printf "failed:$misses\n"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
