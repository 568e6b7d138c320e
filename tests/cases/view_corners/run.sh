#!/bin/sh
# scripts/view_corners.py on damaged copies of a level's fast timing view,
# made by make_cases.py: each must fail it, and the undamaged views must
# pass. Arguments: the level and the folder of its views (default: the
# tile's views that make rse_tile-views writes).
set -u
cd "$(dirname "$0")/../../.."
level=${1:-rse_tile}
views=${2:-${BUILD:-build/1g35}/rse_tile}
out=${BUILD:-build/1g35}/checks/view_corners
rm -rf $out && mkdir -p $out
python3 tests/cases/view_corners/make_cases.py $views/${level}_FF.lib $out || { echo "view corner cases: FAIL, no cases written"; exit 1; }
failures=0
expect () {
  name=$1
  want=$2
  fast=$3
  python3 scripts/view_corners.py $level $views/${level}_SS.lib $views/${level}_TT.lib $fast > $out/$name.log 2>&1
  status=$?
  if [ $status -eq "$want" ]; then
    echo "$name: ok, exit $status: $(grep -m1 -E 'PASS|FAIL' $out/$name.log)"
    grep -m1 '^  ' $out/$name.log
  else
    echo "$name: wrong, exit $status, expected $want: $(grep -m1 -E 'PASS|FAIL' $out/$name.log)"
    failures=$((failures + 1))
  fi
}
expect undamaged 0 $views/${level}_FF.lib
expect fast_is_slow 1 $out/fast_is_slow.lib
expect one_arc_slow 1 $out/one_arc_slow.lib
expect arc_renamed 1 $out/arc_renamed.lib
expect truncated 2 $out/truncated.lib
expect missing 2 $out/missing.lib
if [ $failures -ne 0 ]; then
  echo "view corner cases: FAIL, $failures cases"
  exit 1
fi
echo "view corner cases: PASS"
