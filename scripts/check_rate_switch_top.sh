#!/bin/bash
# usage: check_rate_switch_top.sh TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF [SWITCH_SOURCE], with BENCH_LANES naming
# the lane instances that also run the lane bench. SWITCH_SOURCE replaces rtl/rxeq_clock_switch.sv (a damaged copy).
set -o pipefail
work=${CHECK_WORK:-build/checks/rate_switch_top}
lanes=(u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7)
bench_lanes=(${BENCH_LANES:-u_lane0 u_lane7})
timing_limit=${TIMING_SECONDS:-3600}

fail() {
  echo "FAIL rate-switch-top: $*"
  exit 1
}

[ $# -eq 4 ] || [ $# -eq 5 ] ||
  fail "usage: check_rate_switch_top.sh TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF [SWITCH_SOURCE]"
top_netlist=$1
lane_netlist=$2
switch_source=${5:-rtl/rxeq_clock_switch.sv}
for file in "$1" "$2" "$3" "$4" "$switch_source" rtl/rxeq_sync.sv rtl/rxeq_rate_sequencer.sv \
  tests/checks/rate_switch_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done
for tool in sta iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for lane in "${bench_lanes[@]}"; do
  [[ " ${lanes[*]} " == *" $lane "* ]] || fail "no lane instance $lane"
done
rm -rf $work
mkdir -p $work
source scripts/rate_switch_steps.sh
switch_bench_compile $work "$switch_source"

# one flat session a corner, both at once with the threads shared between them
threads=$(( ${NUM_CORES:-4} / 2 ))
[ $threads -ge 1 ] || threads=1
start=$(date +%s)
timing_corners=(SS FF)
timing_jobs=()
for corner in "${timing_corners[@]}"; do
  mkdir -p $work/$corner
  TOP_NETLIST=$1 LANE_NETLIST=$2 TOP_SPEF=$3 LANE_SPEF=$4 CORNER=$corner OUT=$work/$corner \
    timeout -s KILL $timing_limit sta -no_init -exit -threads $threads scripts/rate_switch_top_timing.tcl \
    > $work/$corner/timing.log 2>&1 &
  timing_jobs+=($!)
done

declare -A verdict
declare -A reason
corners=()
for index in "${!timing_jobs[@]}"; do
  corner=${timing_corners[$index]}
  wait ${timing_jobs[$index]}
  code=$?
  grep "^u_lane\|^parasitics\|^top constraints\|^lane constraints\|FAIL" $work/$corner/timing.log | sed "s/^u_lane/$corner u_lane/"
  if [ $code -eq 137 ]; then
    echo "FAIL rate-switch-top $corner: the timing session did not end within $timing_limit s"
  elif [ $code -ne 0 ] || [ ! -s $work/$corner/top.sdf ]; then
    grep -q "^FAIL" $work/$corner/timing.log ||
      echo "FAIL rate-switch-top $corner: sta ended with code $code, $work/$corner/timing.log"
  elif python3 scripts/top_lane_sdf.py $work/$corner/top.sdf $work/$corner "${lanes[@]}" |
    sed "s/^u_lane/$corner u_lane/"; then
    corners+=($corner)
    continue
  fi
  for lane in "${lanes[@]}"; do
    verdict[$corner $lane]=FAIL
    reason[$corner $lane]="no delays, as the $corner timing session or its SDF failed"
  done
done
echo "timing sessions and SDF filter: $(( $(date +%s) - start )) s"

# the switch bench for every lane, one after another
for corner in "${corners[@]}"; do
  kind=$([ $corner = FF ] && echo min || echo max)
  for lane in "${lanes[@]}"; do
    if switch_bench_run "$corner $lane" $work/$corner/$lane $kind "$switch_source" $work/sim.vvp; then
      verdict[$corner $lane]=PASS
    else
      verdict[$corner $lane]=FAIL
      reason[$corner $lane]="switch bench, $work/$corner/$lane/sim.log"
    fi
  done
done

# the lane bench where its lane's switch passed, all at once
bench_jobs=()
bench_runs=()
for corner in "${corners[@]}"; do
  for lane in "${bench_lanes[@]}"; do
    [ "${verdict[$corner $lane]}" = PASS ] || continue
    CELL_MODELS=$work/asap7_cells.v scripts/rate_switch_lane.sh $corner $work/$corner/$lane "$lane_netlist" \
      "$corner $lane" > $work/$corner/$lane/lane.txt 2>&1 &
    bench_jobs+=($!)
    bench_runs+=("$corner $lane")
  done
done
for index in "${!bench_jobs[@]}"; do
  run=${bench_runs[$index]}
  wait ${bench_jobs[$index]}
  code=$?
  cat $work/${run// //}/lane.txt
  if [ $code -ne 0 ] || ! grep -q "^$run: PASS rate-switch-lane" $work/${run// //}/lane.txt; then
    verdict[$run]=FAIL
    reason[$run]="lane bench, $work/${run// //}/lane_sim.log"
  fi
done

# one line a lane and corner
failures=0
for corner in SS FF; do
  for lane in "${lanes[@]}"; do
    out=$work/$corner/$lane
    pulses=$(awk '/^narrowest high pulse/ {printf "switch pulses high %s ps, low %s ps", $4, $12}' $out/sim.log 2>/dev/null)
    figures=$(awk '{figure[$1] = $2}
      END {if ("link_delay_ps" in figure) printf "select %s ps, rx_clk_out %s and %s ps, link %s ps",
      figure["select_delay_ps"], figure["clock_out_delay_a_ps"], figure["clock_out_delay_b_ps"], figure["link_delay_ps"]}' \
      $out/timing.txt 2>/dev/null)
    bench="no lane bench"
    [[ " ${bench_lanes[*]} " == *" $lane "* ]] && bench="lane bench not run"
    if [ -f $out/lane.txt ]; then
      bench=$(awk '/decisions match from word/ {match($0, /edge F\+[0-9]+/); edge = substr($0, RSTART + 7, RLENGTH - 7)
        if (edge + 0 > latest) latest = edge + 0; count++}
        /: BENCH PASS/ {verdict = "passes"} /: BENCH FAIL/ {verdict = "fails"}
        /rx_clk_out narrowest pulses/ {match($0, /high [0-9]+/); high = substr($0, RSTART + 5, RLENGTH - 5)
        match($0, /low [0-9]+/); low = substr($0, RSTART + 4, RLENGTH - 4)}
        END {printf "lane bench %s, decisions match again by edge F+%d in %d sequences, rx_clk_out high %s ps, low %s ps",
        verdict ? verdict : "without a verdict", latest, count, high, low}' $out/lane.txt)
    fi
    if [ "${verdict[$corner $lane]}" = PASS ]; then
      echo "PASS rate-switch-top $corner $lane: $pulses; $figures; $bench"
    else
      echo "FAIL rate-switch-top $corner $lane: ${reason[$corner $lane]:-no verdict}${pulses:+; $pulses}; $bench"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "FAIL rate-switch-top: $failures of 16 lanes and corners failed on $top_netlist with $lane_netlist"
  exit 1
fi
echo "PASS rate-switch-top: the switch bench in all 8 lanes and the lane bench in ${bench_lanes[*]} pass at SS and FF on\
 $top_netlist with $lane_netlist"
