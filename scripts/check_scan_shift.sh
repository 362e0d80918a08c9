#!/bin/bash
# usage: check_scan_shift.sh LEVEL CHAINS CHAIN_LIST NETLIST [NETLIST...], with the level's netlist first, then those
# of its blocks. CHAIN_LIST is the back end's list of chains, or "none".
set -o pipefail
level=$1
chains=$2
chain_list=$3
shift 3
netlists=("$@")
work=${CHECK_WORK:-build/checks/scan_shift/$level}
bench=tests/checks/scan_shift_${level#rxeq_}_tb.sv
library=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan-shift $level: $*"
  exit 1
}

[ -n "$level" ] && [ -n "$chains" ] && [ -n "$chain_list" ] || fail "usage: check_scan_shift.sh LEVEL CHAINS CHAIN_LIST NETLIST..."
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
listed=()
if [ "$chain_list" != none ]; then
  [ -f "$chain_list" ] || fail "chain list $chain_list missing"
  listed=("$chain_list")
fi
for file in "${netlists[@]}" $bench tests/checks/scan_shift_checker.svh; do
  [ -f "$file" ] || fail "$file missing"
done
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf $work
mkdir -p $work

# flatten with the kit's views for pin directions, and trace each chain from scan_in to scan_out
views=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
    views+=("$library/asap7sc7p5t_$group")
  done
done
[ "$level" = rxeq_top ] && views+=("$library/fakeram_256x128.lib")
for view in "${views[@]}"; do
  [ -f "$view" ] || fail "$view missing"
done
TMPDIR=/tmp yosys -q -l $work/flatten.log -p "read_liberty -lib ${views[*]}; read_verilog ${netlists[*]};
  hierarchy -top $level; flatten; write_json $work/netlist.json" > /dev/null 2>&1 ||
  fail "yosys could not flatten the netlist, $work/flatten.log"
python3 scripts/scan_chains.py $work/netlist.json $level $chains $work/chains.txt "${listed[@]}"
traced=$?
[ -s $work/chains.txt ] || fail "no chain table written"

# shift, expecting the chain list's lengths and the trace's inversions
scripts/kit_cell_models.sh $work/asap7_cells.v > $work/cells.log || fail "kit cell models: $(tail -1 $work/cells.log)"
models=()
[ "$level" = rxeq_top ] && models+=(tb/fakeram_256x128.sv)
iverilog -g2012 -I tests/checks -o $work/sim.vvp -s scan_shift_${level#rxeq_}_tb "${netlists[@]}" "${models[@]}" \
  $work/asap7_cells.v $bench > $work/compile.log 2>&1 ||
  { grep -v "sorry: ifnone" $work/compile.log | head -20; fail "compilation failed, $work/compile.log"; }
timeout 7200 vvp -n $work/sim.vvp +table=$work/chains.txt > $work/sim.log 2>&1
code=$?
grep -v "finish called" $work/sim.log
[ $code -eq 0 ] || fail "simulation ended with code $code"
grep -q "^PASS scan-shift" $work/sim.log || { grep -q "^FAIL scan-shift" $work/sim.log || fail "no verdict in $work/sim.log"; exit 1; }
[ $traced -eq 0 ] || exit 1
