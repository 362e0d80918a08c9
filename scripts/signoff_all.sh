#!/bin/bash
# usage: signoff_all.sh "CHECK_TARGET..." ..., from make signoff. each argument is a stream of check targets run one
# after another, and the streams run side by side.
# every item runs even when an earlier one failed, so that one pass gives the whole list of results. items that only
# read a finished level run beside the next stage, each with its output in build/signoff_all/NAME.log.
cd "$(dirname "$0")/.."
record=${RECORD:-1}
cores=${NUM_CORES:-8}

# KEEP_SYNTH=1 judges the databases in build/ at this checkout's RTL without redoing synthesis or any later stage,
# for an RTL change that leaves the built logic as it is. Sign-off's equivalence check then compares the RTL with the
# kept netlists.
make_options=()
if [ "${KEEP_SYNTH:-0}" = 1 ]; then
  make_options=(-o build/flow/rxeq_lane/1_synth.v -o build/flow/rxeq_top/1_synth.v)
fi
logs=build/signoff_all
rm -rf $logs
mkdir -p $logs
names=()

item() {
  local name=$1
  shift
  echo "=== $name started $(date -u '+%F %R'): $*"
  if "$@" > $logs/$name.log 2>&1; then
    echo PASS > $logs/$name.result
  else
    echo FAIL > $logs/$name.result
  fi
  echo "=== $name ended $(date -u '+%F %R'): $(cat $logs/$name.result)"
}

# only SIGNOFF PASS signs a level off, although OPEN and PARTIAL exit 0 too
judge() {
  local level=$1
  local options=(-j $2 --out build/signoff/$level)
  [ "$record" = 1 ] && options+=(--record)
  signoff run signoff/$level.toml "${options[@]}" 2>&1 || return 1
  [[ $(tail -1 $logs/signoff-$level.log) == "SIGNOFF PASS"* ]]
}

# the lane's sign-off run goes beside the top's layout, which reads only the lane's final views, and the views and the
# own checks beside the lane's sign-off run. the top's sign-off run comes last and alone, because its levels check
# reads the lane's verdict, and beside the own checks the kernel stopped it for memory.
names+=(lane)
item lane make "${make_options[@]}" lane
names+=(signoff-rxeq_lane)
item signoff-rxeq_lane judge rxeq_lane $((cores / 2)) &
names+=(top)
item top make "${make_options[@]}" top

names+=(views)
item views make "${make_options[@]}" views &
for stream in "$@"; do
  names+=($stream)
  (for target in $stream; do item $target make "${make_options[@]}" $target; done) &
done
wait

names+=(signoff-rxeq_top)
item signoff-rxeq_top judge rxeq_top $cores

echo
failed=0
for name in "${names[@]}"; do
  result=$(cat $logs/$name.result 2>/dev/null || echo FAIL)
  verdict=
  [[ $name == signoff-* ]] && verdict=" ($(tail -1 $logs/$name.log))"
  echo "$result $name$verdict"
  [ "$result" = PASS ] || failed=$((failed + 1))
done
[ "$record" = 1 ] && echo "runs/signoff.csv now holds this run's figures and is to be committed with it"
echo "signoff: $((${#names[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
