#!/bin/bash
# usage: signoff_all.sh CHECK_TARGET..., from make signoff
# every item runs even when an earlier one failed, so that one pass gives the whole list of results
cd "$(dirname "$0")/.."
record=${RECORD:-1}
results=()
failed=0

item() {
  local name=$1
  shift
  verdict=
  echo "=== $name: $*"
  if "$@"; then
    results+=("PASS $name$verdict")
  else
    results+=("FAIL $name$verdict")
    failed=$((failed + 1))
  fi
}

# only SIGNOFF PASS signs a level off, although OPEN and PARTIAL exit 0 too
judge() {
  local level=$1
  local options=(-j ${NUM_CORES:-8} --out build/signoff/$level)
  [ "$record" = 1 ] && options+=(--record)
  local output=$(mktemp)
  signoff run signoff/$level.toml "${options[@]}" 2>&1 | tee $output
  local status=${PIPESTATUS[0]}
  verdict=" ($(tail -1 $output))"
  rm -f $output
  [ $status -eq 0 ] && [[ $verdict == " (SIGNOFF PASS"* ]]
}

# layout of both levels and the hand-off views
item lane make lane
item top make top
item views make views

# the lane first, because the top's levels check reads the lane's verdict
item signoff-rxeq_lane judge rxeq_lane
item signoff-rxeq_top judge rxeq_top

for target in "$@"; do
  item $target make $target
done

echo
printf '%s\n' "${results[@]}"
[ "$record" = 1 ] && echo "runs/signoff.csv now holds this run's figures and is to be committed with it"
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
