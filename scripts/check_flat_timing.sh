#!/bin/bash
# usage: check_flat_timing.sh TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF. The kit has one set of RC rules, so each
# level's one SPEF serves both corners.
set -o pipefail
work=${CHECK_WORK:-build/checks/flat_timing}

fail() {
  echo "FAIL flat-timing: $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: check_flat_timing.sh TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF"
for file in "$@"; do
  [ -f "$file" ] || fail "$file missing"
done
command -v sta > /dev/null || fail "sta not found"
mkdir -p $work

status=0
for mode in func_a func_b shift; do
  for corner in SS FF; do
    log=$work/${mode}_$corner.log
    TOP_NETLIST=$1 LANE_NETLIST=$2 TOP_SPEF=$3 LANE_SPEF=$4 MODE=$mode CORNER=$corner \
      sta -no_init -exit -threads ${NUM_CORES:-4} scripts/flat_timing.tcl > $log 2>&1
    code=$?
    grep "^$mode $corner:\|^ok \|^FAIL\|^PASS\|^     lane\|^note\|^parasitics\|^top constraints\|^lane constraints" $log
    if [ $code -ne 0 ] || ! grep -q "^PASS flat-timing" $log; then
      grep -q "^FAIL flat-timing" $log || echo "FAIL flat-timing $mode $corner: sta ended with code $code, $log"
      status=1
    fi
  done
done
exit $status
