#!/bin/sh
# Bad inputs of scripts/decap_cells.sh, each of which must end it non-zero:
# a cell missing from the kit, a simulator that fails (false in its place,
# which exits 1) and one that prints no result line (true, which exits 0);
# then scripts/decap_added.py on a layout without decap cells.
set -u
cd "$(dirname "$0")/../../.."
out=build/checks/decap_cells
mkdir -p $out
failures=0
expect_failure () {
  name=$1
  shift
  "$@" > $out/$name.log 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "$name: wrong, exit 0"
    failures=$((failures + 1))
  else
    echo "$name: ok, exit $status: $(grep -m1 FAIL $out/$name.log)"
  fi
}
expect_failure missing_cell bash scripts/decap_cells.sh -cells tests/cases/decap_cells/missing_cell.list $out/missing_cell
expect_failure simulator_fails env NGSPICE=false bash scripts/decap_cells.sh -cells tests/cases/decap_cells/one_cell.list $out/simulator_fails
expect_failure no_result env NGSPICE=true bash scripts/decap_cells.sh -cells tests/cases/decap_cells/one_cell.list $out/no_result
expect_failure no_decap python3 scripts/decap_added.py runs/decap_cells.csv case=tests/cases/decap_cells/no_decap.def
if [ $failures -ne 0 ]; then
  echo "decap cell bad inputs: FAIL, $failures cases"
  exit 1
fi
echo "decap cell bad inputs: PASS"
