#!/usr/bin/env bash
# A sign-off run whose benches run, for the landing checks.
#
# Usage: bench_run.sh NAME ARGS...   runs '$SIGNOFF run ARGS... --out build/ci/NAME'
# (SIGNOFF defaults to signoff) with its log in build/ci/NAME.log, and exits
# with the run's status. BENCH_RUN_DIR replaces build/ci.
#
# The command runs its benches side by side, and a bench script can be
# refused as it starts with "Text file busy" (seen once, on the tile's
# mutants). When scripts/bench_race.py finds that every unmet item of the run
# is that refusal, the run is made once more, whole, and only its second
# verdict counts; the first run's log and report are kept as
# build/ci/NAME.first.log and NAME.first.json, and the log begins by saying
# so. Any other failure counts at once, and a second refusal fails.
set -u
cd "$(dirname "$0")/.."
name=$1
shift
signoff_command=${SIGNOFF:-signoff}
dir=${BENCH_RUN_DIR:-build/ci}
out=$dir/$name
log=$dir/$name.log
mkdir -p "$dir"
rm -f $dir/$name.first.log $dir/$name.first.json $dir/$name.race

$signoff_command run "$@" --out "$out" > "$log" 2>&1
status=$?
[ "$status" -eq 0 ] && exit 0
python3 scripts/bench_race.py "$out/report.json" > $dir/$name.race 2>&1
race=$?
cat $dir/$name.race >> "$log"
[ "$race" -eq 0 ] || exit "$status"

mv "$log" $dir/$name.first.log
cp "$out/report.json" $dir/$name.first.json
{
  echo "first run: $(grep '^SIGNOFF' $dir/$name.first.log | tail -n 1)"
  cat $dir/$name.race
  echo "run once more (first run kept in $dir/$name.first.log):"
} > "$log"
$signoff_command run "$@" --out "$out" >> "$log" 2>&1
