#!/bin/bash
# usage: check_acquisition.sh [RTL_DIR], where RTL_DIR replaces rtl/ (a damaged copy)
set -o pipefail
rtl_dir=${1:-rtl}
work=${CHECK_WORK:-build/checks/acquisition}
threads=${NUM_CORES:-4}
bench=tests/checks/acquisition_lane_tb.sv
run_list=tests/cases/acquisition_runs.txt

fail() {
  echo "FAIL acquisition: $*"
  exit 1
}

[ "$threads" -ge 1 ] 2> /dev/null || fail "NUM_CORES=$threads is not a thread count"
[ "$threads" -le 4 ] || threads=4
for tool in verilator jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in designs/rxeq_lane.json $bench $run_list; do
  [ -f $file ] || fail "$file missing"
done
sources=()
for file in $(jq -r '.files[]' designs/rxeq_lane.json); do
  sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done
runs=$(grep -v '^ *\(#\|$\)' $run_list)
[ -n "$runs" ] || fail "no runs in $run_list"

rm -rf $work && mkdir -p $work || fail "no work folder $work"
scripts/kit_cell_models.sh $work/asap7_cells.v > $work/cells.log || fail "kit cell models: $(tail -1 $work/cells.log)"

# the kit's cell models carry specify blocks and timescales that a zero-delay run ignores
verilator --binary -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --top-module acquisition_lane_tb -Mdir $work/obj -o sim "${sources[@]}" $work/asap7_cells.v $bench \
  > $work/build.log 2>&1 || { grep '%Error' $work/build.log | head -20; fail "Verilator build failed, $work/build.log"; }

# one model, single-threaded, per run and up to $threads runs at once
echo "$runs" | awk '{print NR, $0}' | xargs -P $threads -L 1 sh -c \
  'timeout 120 '"$work"'/obj/sim +mode=$1 +pre=$2 +post1=$3 +post2=$4 +dc=$5 +seed=$6 > '"$work"'/run_$0.log 2>&1;
   echo $? > '"$work"'/run_$0.code'

count=0
failed=0
while read -r mode pre post1 post2 dc seed; do
  count=$((count + 1))
  log=$work/run_$count.log
  name="mode $mode pre $pre post1 $post1 post2 $post2 dc $dc seed $seed"
  grep 'wrong symbols in' $log
  if [ "$(cat $work/run_$count.code 2> /dev/null)" != 0 ]; then
    echo "FAIL acquisition $name: simulation ended with code $(cat $work/run_$count.code 2> /dev/null), $log"
    failed=$((failed + 1))
  elif grep -q '^PASS acquisition' $log; then
    grep '^PASS acquisition' $log
  else
    grep '^FAIL acquisition' $log || echo "FAIL acquisition $name: no verdict in $log"
    failed=$((failed + 1))
  fi
done <<< "$runs"

if [ $failed -gt 0 ]; then
  echo "FAIL acquisition: $failed of $count runs with a wrong symbol in the last 8,000 cycles or without a verdict"
  exit 1
fi
echo "PASS acquisition: $count runs without a wrong symbol in the last 8,000 cycles"
