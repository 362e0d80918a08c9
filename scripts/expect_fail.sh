#!/bin/bash
# usage: expect_fail.sh PATTERN COMMAND [ARGUMENT...]
set -o pipefail
pattern=$1
shift
[ -n "$pattern" ] && [ $# -gt 0 ] || { echo "FAIL expect-fail: usage: expect_fail.sh PATTERN COMMAND..."; exit 1; }

log=$(mktemp)
"$@" 2>&1 | tee $log
code=$?
if [ $code -eq 0 ]; then
  echo "FAIL expect-fail: the check passed on the damaged input: $*"
  rm -f $log
  exit 1
fi
if ! grep -q -- "$pattern" $log; then
  echo "FAIL expect-fail: the check failed with code $code but printed no line matching '$pattern'"
  rm -f $log
  exit 1
fi
echo "expected failure seen (code $code): $(grep -m1 -- "$pattern" $log)"
rm -f $log
