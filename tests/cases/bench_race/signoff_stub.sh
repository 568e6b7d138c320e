#!/bin/sh
# Stands for the sign-off command in the cases of scripts/bench_run.sh: each
# call takes the next report named in STUB_REPORTS (from STUB_CASES), writes
# it as --out's report.json, prints its verdict and exits as the command does
# (1 on FAIL, else 0). STUB_CALLS counts the calls.
set -u
out=
while [ $# -gt 0 ]; do
  [ "$1" = --out ] && out=$2
  shift
done
[ -n "$out" ] || { echo "stub: no --out"; exit 2; }
calls=$(cat "$STUB_CALLS" 2>/dev/null || echo 0)
calls=$((calls + 1))
echo $calls > "$STUB_CALLS"
report=$(echo $STUB_REPORTS | cut -d' ' -f$calls)
[ -n "$report" ] || { echo "stub: no report for call $calls"; exit 2; }
rm -rf "$out" && mkdir -p "$out"
cp "$STUB_CASES/$report.json" "$out/report.json"
verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json")
echo "SIGNOFF $verdict stub ($report)"
[ "$verdict" = FAIL ] && exit 1
exit 0
