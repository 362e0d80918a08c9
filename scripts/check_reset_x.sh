#!/bin/bash
# usage: check_reset_x.sh LEVEL [RTL_DIR], where RTL_DIR replaces rtl/ (a damaged copy)
set -o pipefail
level=$1
rtl_dir=${2:-rtl}
work=${CHECK_WORK:-build/checks/reset_x/$level}
cells=$work/asap7_cells.v

fail() {
  echo "FAIL reset-x $level: $*"
  exit 1
}

[ -n "$level" ] || fail "no level given"
[ -f designs/$level.json ] || fail "designs/$level.json missing"
[ -f tests/checks/reset_x_${level#rxeq_}_tb.sv ] || fail "tests/checks/reset_x_${level#rxeq_}_tb.sv missing"
for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $work
scripts/kit_cell_models.sh $cells > $work/cells.log || fail "kit cell models: $(tail -1 $work/cells.log)"

sources=()
for file in $(jq -r '.files[]' designs/$level.json); do
  sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done
[ "$level" = rxeq_top ] && sources+=(tb/fakeram_256x128.sv)
bench=tests/checks/reset_x_${level#rxeq_}_tb.sv

# every output port of the level is either checked or named as free by the bench
outputs=$(sed -n "/^module $level\b/,/^);/p" "$rtl_dir/$level.sv" | grep -o 'output *logic *\(\[[^]]*\]\)\? *[a-z0-9_]*' |
  awk '{print $NF}')
[ -n "$outputs" ] || fail "no output ports found in $rtl_dir/$level.sv"
listed=$(grep -o 'checked:.*\|free while not valid:.*' $bench | tr -d '");' | cut -d: -f2)
for port in $outputs; do
  pattern=${port/lane[0-7]_/laneN_}
  echo " $listed " | tr '\n' ' ' | grep -q " $pattern " || fail "output $port is neither checked nor named free"
done

iverilog -g2012 -o $work/sim.vvp -s reset_x_${level#rxeq_}_tb "${sources[@]}" $cells $bench > $work/compile.log 2>&1 ||
  { grep -v "sorry: ifnone\|sorry: constant selects" $work/compile.log | head -20; fail "compilation failed, $work/compile.log"; }

if [ "$level" = rxeq_lane ]; then
  runs="+rate_sel=0 +rate_sel=1"
else
  runs="+run"
fi
status=0
for run in $runs; do
  log=$work/sim_${run#+}.log
  timeout 1800 vvp -n $work/sim.vvp $run > $log 2>&1
  code=$?
  grep -v "^VCD\|finish called" $log
  if [ $code -ne 0 ]; then
    echo "FAIL reset-x $level $run: simulation ended with code $code"
    status=1
  elif ! grep -q "^PASS reset-x" $log; then
    grep -q "^FAIL reset-x" $log || echo "FAIL reset-x $level $run: no verdict in $log"
    status=1
  fi
done
exit $status
