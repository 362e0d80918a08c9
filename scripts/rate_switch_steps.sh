# sourced by the rate switch checks, after their own fail()

# the switch bench, on the switch's cells with the kit's models
switch_bench_compile() {
  local work=$1
  local switch_source=$2
  scripts/kit_cell_models.sh $work/asap7_cells.v > $work/cells.log || fail "kit cell models: $(tail -1 $work/cells.log)"
  iverilog -g2012 -gspecify -ginterconnect -o $work/sim.vvp -s rate_switch_tb "$switch_source" rtl/rxeq_sync.sv \
    rtl/rxeq_rate_sequencer.sv $work/asap7_cells.v tests/checks/rate_switch_tb.sv > $work/compile.log 2>&1 ||
    { grep -v "sorry: ifnone\|Timing checks are not supported" $work/compile.log | head -20; fail "compilation failed"; }
}

# one run of the switch bench with the delays in OUT's lane.sdf and timing.txt, its lines led by LABEL
switch_bench_run() {
  local label=$1
  local out=$2
  local kind=$3
  local switch_source=$4
  local sim=$5
  python3 scripts/switch_sdf.py $out/lane.sdf $out/timing.txt "$switch_source" $out/switch.sdf $kind || return 1
  local select_delay
  select_delay=$(awk '/^select_delay_ps/ {printf "%d", $2 + 0.5}' $out/timing.txt)
  [ -n "$select_delay" ] || { echo "FAIL rate-switch $label: no select_delay_ps in $out/timing.txt"; return 1; }

  timeout -s KILL 600 vvp -n $sim +sdf=$out/switch.sdf +select_delay_ps=$select_delay > $out/sim.log 2>&1
  local code=$?
  grep "^FAIL\|^PASS\|^narrowest\|^enable changes\|^note" $out/sim.log | sed "s/^/$label: /"
  if [ $code -ne 0 ]; then
    echo "FAIL rate-switch $label: simulation ended with code $code"
  elif grep -qi "sdf.*\(error\|warning\)" $out/sim.log; then
    echo "FAIL rate-switch $label: the delays were not all annotated"
  elif ! grep -q "^PASS rate-switch" $out/sim.log; then
    grep -q "^FAIL rate-switch" $out/sim.log || echo "FAIL rate-switch $label: no verdict in $out/sim.log"
  else
    return 0
  fi
  return 1
}
