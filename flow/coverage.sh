#!/usr/bin/env bash
# Line coverage of the RTL by the top-level testbench
set -uo pipefail
cd "$(dirname "$0")/.."
OUT=build/coverage

data=""
case ${1:-} in
  --data) data=${2:?usage: $0 [--data DIR]} ;;
  "")     ;;
  *)      echo "usage: $0 [--data DIR]"; exit 2 ;;
esac

fail() {
  echo "coverage: FAIL, $*"
  exit 1
}

for tool in verilator verilator_coverage python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
start=$(date +%s)

# Build pim_tb with line points and run the CI scenarios, unless a folder of runs is given
if [ -z "$data" ]; then
  data=$OUT/data
  rm -rf $data
  mkdir -p $OUT
  echo "coverage: building and running the top-level testbench with --coverage-line"
  bash tests/tb/run.sh --coverage $data --jobs 4 | tee $OUT/run.log
  [ ${PIPESTATUS[0]} -eq 0 ] || fail "a testbench build or scenario failed"

  # Require the data of every scenario that passed
  passed=$(sed -n 's/^tb: \([a-z_]*\) PASS .*/\1/p' $OUT/run.log)
  [ -n "$passed" ] || fail "no scenario result in $OUT/run.log"
  for name in $passed; do
    [ -s $data/$name.dat ] || fail "scenario $name wrote no coverage data"
  done
fi

# Check every run's data before merging
runs=$(ls $data/*.dat 2>/dev/null)
[ -n "$runs" ] || fail "no coverage data in $data"
for run in $runs; do
  grep -q "^C '" $run || fail "$run holds no coverage points"
done
echo "coverage: merging $(echo $runs | wc -w) runs: $(for run in $runs; do basename $run .dat; done | xargs)"

# Merge the runs and annotate every source
rm -rf $OUT/annotated
mkdir -p $OUT
verilator_coverage --write $OUT/merged.dat $runs || fail "verilator_coverage could not merge"
verilator_coverage --annotate $OUT/annotated --annotate-all --annotate-min 1 $OUT/merged.dat \
  > $OUT/annotate.log 2>&1 || { cat $OUT/annotate.log; fail "verilator_coverage could not annotate"; }
cat $OUT/annotate.log

# Count the lines of rtl/ and judge the target
python3 flow/coverage_report.py --merged $OUT/merged.dat --annotated $OUT/annotated --summary $OUT/annotate.log \
  --target 90 | tee $OUT/report.txt
status=${PIPESTATUS[0]}
echo "coverage: $(( $(date +%s) - start )) s, annotated sources in $OUT/annotated"
exit $status
