#!/bin/sh
# scripts/bench_race.py on cut-down sign-off reports written by make_cases.py:
# only a run whose every unmet item is a bench refused with "Text file busy"
# may be run again (exit 0); every other report must end it non-zero. Then
# scripts/bench_run.sh with signoff_stub.sh in the command's place: a refused
# bench is run once more and the second verdict counts, a second refusal or
# any other failure fails, and only the first kind is run twice.
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/bench_race
rm -rf $out
python3 tests/cases/bench_race/make_cases.py $out || { echo "bench race cases: FAIL, no cases written"; exit 1; }
failures=0
expect () {
  name=$1
  want=$2
  python3 scripts/bench_race.py $out/$name.json > $out/$name.log 2>&1
  status=$?
  if [ $status -eq "$want" ]; then
    echo "$name: ok, exit $status: $(head -1 $out/$name.log)"
  else
    echo "$name: wrong, exit $status, expected $want: $(head -1 $out/$name.log)"
    failures=$((failures + 1))
  fi
}
expect race_only 0
expect race_and_fail 1
expect other_error 1
expect race_in_failed_check 1
expect partial 1
expect no_items 1
expect truncated 2
expect missing 2
run_case () {
  name=$1
  want_status=$2
  want_calls=$3
  want_first=$4
  shift 4
  rm -f $out/$name.calls
  env SIGNOFF="sh tests/cases/bench_race/signoff_stub.sh" BENCH_RUN_DIR=$out/runs STUB_CASES=$out \
    STUB_CALLS=$out/$name.calls STUB_REPORTS="$*" bash scripts/bench_run.sh $name signoff/rse_tile-1g35.toml --only mutants
  status=$?
  calls=$(cat $out/$name.calls 2>/dev/null || echo 0)
  first=no
  [ -f $out/runs/$name.first.log ] && first=yes
  if [ $status -eq "$want_status" ] && [ "$calls" -eq "$want_calls" ] && [ $first = "$want_first" ]; then
    echo "$name: ok, exit $status after $calls runs, first run kept: $first"
  else
    echo "$name: wrong, exit $status after $calls runs, first run kept: $first;" \
      "expected exit $want_status after $want_calls, kept: $want_first"
    failures=$((failures + 1))
  fi
}
run_case run_race_then_pass 0 2 yes race_only partial
run_case run_race_twice 1 2 yes race_only race_only
run_case run_race_then_fail 1 2 yes race_only race_and_fail
run_case run_fail 1 1 no race_and_fail partial
run_case run_pass 0 1 no partial partial
if [ $failures -ne 0 ]; then
  echo "bench race cases: FAIL, $failures cases"
  exit 1
fi
echo "bench race cases: PASS"
