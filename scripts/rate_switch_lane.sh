#!/bin/bash
# usage: rate_switch_lane.sh CORNER OUT NETLIST [LABEL], with OUT holding the corner's lane.sdf and timing.txt and
# CELL_MODELS the kit's cell models. LABEL leads the lines printed, the corner by default.
set -o pipefail
corner=$1
out=$2
netlist=$3
label=${4:-$corner}
cells=$CELL_MODELS
limit=${LANE_SIM_SECONDS:-3600}

fail() {
  echo "FAIL rate-switch-lane $label: $*"
  exit 1
}

[ -n "$corner" ] && [ -n "$out" ] && [ -n "$netlist" ] || fail "usage: rate_switch_lane.sh CORNER OUT NETLIST [LABEL]"
[ -n "$cells" ] || fail "no CELL_MODELS given"
for file in "$netlist" "$cells" $out/lane.sdf $out/timing.txt tb/rxeq_lane_tb.sv tests/checks/rate_switch_lane.sv; do
  [ -f "$file" ] || fail "$file missing"
done
kind=$([ $corner = FF ] && echo min || echo max)
python3 scripts/lane_sdf.py $out/lane.sdf "$netlist" $out/lane_icarus.sdf $out/lane_icarus.v $kind || exit 1

figure() {
  awk -v name=$1 '$1 == name {printf "%d", $2 + 0.5; found = 1} END {exit !found}' $out/timing.txt ||
    fail "no $1 in $out/timing.txt"
}
delay_a=$(figure clock_out_delay_a_ps) || exit 1
delay_b=$(figure clock_out_delay_b_ps) || exit 1
link_delay=$(figure link_delay_ps) || exit 1

iverilog -g2012 -gspecify -ginterconnect -I tb -o $out/lane_sim.vvp -s rxeq_lane_tb -s rate_switch_lane "$cells" \
  $out/lane_icarus.v tb/rxeq_lane_tb.sv tests/checks/rate_switch_lane.sv > $out/lane_compile.log 2>&1 ||
  { grep -v "sorry: ifnone\|Timing checks are not supported" $out/lane_compile.log | head -20; fail "compilation failed"; }

# vvp ignores SIGTERM, so the time limit kills it
start=$(date +%s)
timeout -s KILL $limit vvp -n $out/lane_sim.vvp +test=rate_switch +short_run +sdf=$out/lane_icarus.sdf \
  +clock_out_delay_a_ps=$delay_a +clock_out_delay_b_ps=$delay_b +link_delay_ps=$link_delay > $out/lane_sim.log 2>&1
code=$?
seconds=$(($(date +%s) - start))
grep "^ERROR\|^FAIL\|^BENCH\|^sequence\|^rate_sel\|^scan aborted\|narrowest\|^AFE inputs\|^switch output\|^layout" \
  $out/lane_sim.log | sed "s/^/$label: /"
echo "$label: lane bench ran $seconds s"

# Icarus reports an internal error for a wait on a queue's size, which it does not watch. the bench's waits of that
# kind wake on their other operands, so that message alone is let through.
unexpected=$(grep -i "sdf\|vpi error\|vvp error\|internal error\|^error:\|sorry" $out/lane_sim.log |
  grep -v "^annotated \|recv_object(...) not implemented" | head -5)
if [ $code -eq 137 ]; then
  fail "the run did not end within $limit s"
elif [ $code -ne 0 ]; then
  fail "vvp ended with code $code, $out/lane_sim.log"
elif [ -n "$unexpected" ]; then
  echo "$unexpected" | sed "s/^/$label: /"
  fail "the delays were not all annotated or the simulator reported an error"
elif ! grep -q "^annotated " $out/lane_sim.log; then
  fail "no annotation reported in $out/lane_sim.log"
elif grep -q "^FAIL rate-switch-lane" $out/lane_sim.log || ! grep -q "^switch output" $out/lane_sim.log; then
  fail "power-up or switch output, $out/lane_sim.log"
elif ! grep -q "^BENCH PASS" $out/lane_sim.log || grep -q "^BENCH FAIL" $out/lane_sim.log; then
  fail "the lane bench did not pass, $out/lane_sim.log"
fi
echo "$label: PASS rate-switch-lane: the lane bench's rate_switch run passes on $netlist with the $corner delays"
