#!/bin/bash
# usage: check_rate_switch.sh DB [SWITCH_SOURCE], with SPEF_SS and SPEF_FF naming extracted parasitics if the lane
# is routed and LANE_NETLIST the lane's netlist from DB. SWITCH_SOURCE replaces rtl/rxeq_clock_switch.sv (a damaged
# copy).
set -o pipefail
database=$1
switch_source=${2:-rtl/rxeq_clock_switch.sv}
work=${CHECK_WORK:-build/checks/rate_switch}

fail() {
  echo "FAIL rate-switch: $*"
  exit 1
}

[ -n "$database" ] || fail "no database given"
[ -n "$LANE_NETLIST" ] || fail "no LANE_NETLIST given"
for file in "$database" "$switch_source" "$LANE_NETLIST" rtl/rxeq_sync.sv rtl/rxeq_rate_sequencer.sv \
  tests/checks/rate_switch_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf $work
mkdir -p $work
source scripts/rate_switch_steps.sh
switch_bench_compile $work "$switch_source"

status=0
lane_corners=()
for corner in SS FF; do
  out=$work/$corner
  mkdir -p $out
  spef_name=SPEF_$corner
  kind=$([ $corner = FF ] && echo min || echo max)

  DB=$database OUT=$out SPEF=${!spef_name} TIMING_CORNER=$corner ASAP7_USE_VT="LVT RVT SLVT" NUM_CORES=${NUM_CORES:-4} \
    openroad -no_init -exit -threads ${NUM_CORES:-4} scripts/rate_switch_timing.tcl > $out/timing.log 2>&1
  code=$?
  grep "^switch\|^rx_clk\|FAIL" $out/timing.log
  if [ $code -ne 0 ] || [ ! -s $out/lane.sdf ] || [ ! -s $out/timing.txt ]; then
    grep -q "^FAIL" $out/timing.log || echo "FAIL rate-switch $corner: openroad ended with code $code, $out/timing.log"
    status=1
    continue
  fi
  if switch_bench_run $corner $out $kind "$switch_source" $work/sim.vvp; then
    lane_corners+=($corner)
  else
    status=1
  fi
done

# the whole lane with the same delays on the lane bench's rate_switch run, both corners at once
lane_jobs=()
for corner in "${lane_corners[@]}"; do
  CELL_MODELS=$work/asap7_cells.v scripts/rate_switch_lane.sh $corner $work/$corner "$LANE_NETLIST" \
    > $work/$corner/lane.txt 2>&1 &
  lane_jobs+=($!)
done
for index in "${!lane_jobs[@]}"; do
  wait ${lane_jobs[$index]} || status=1
  cat $work/${lane_corners[$index]}/lane.txt
done
exit $status
