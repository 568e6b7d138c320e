#!/bin/sh
# Each case runs the breakdown on a damaged copy of one input and passes
# only when the breakdown fails with the expected message.
set -u
status=0
grade=1g35
run=workload
here=$(dirname "$0")
rm -rf "$CASES" && mkdir -p "$CASES"

expect() {
  name=$1
  message=$2
  log=$CASES/$name.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "power breakdown case $name: passed on a bad input FAIL"
    status=1
  elif grep -q "$message" "$log"; then
    echo "power breakdown case $name: failed as it must ($(grep -m1 "$message" "$log")) PASS"
  else
    echo "power breakdown case $name: failed without '$message' FAIL"
    tail -3 "$log"
    status=1
  fi
}

# missing activity: a power folder without the run's SAIF
mkdir -p "$CASES/no_saif/power/$grade"
for file in "$POWER_DIR/$grade"/*; do
  case $file in
    *.saif) ;;
    *) ln -s "$(realpath "$file")" "$CASES/no_saif/power/$grade/" ;;
  esac
done
expect no_saif "No rule to make target" $MAKE --no-print-directory BUILD="$BUILD" POWER_DIR="$CASES/no_saif/power" \
  POWER_BREAKDOWN_DIR="$CASES/no_saif/out" "$CASES/no_saif/out/$grade/$run.session.txt"

# an activity line that the reader does not know, at the end of the file
mkdir -p "$CASES/unparsed/power/$grade"
for file in "$POWER_DIR/$grade"/*; do
  ln -s "$(realpath "$file")" "$CASES/unparsed/power/$grade/"
done
rm "$CASES/unparsed/power/$grade/$run.saif"
sed '$d' "$POWER_DIR/$grade/$run.saif" > "$CASES/unparsed/power/$grade/$run.saif"
cat "$here/unparsed_line.saif" >> "$CASES/unparsed/power/$grade/$run.saif"
expect unparsed "unparsed activity line" $MAKE --no-print-directory BUILD="$BUILD" POWER_DIR="$CASES/unparsed/power" \
  POWER_BREAKDOWN_DIR="$CASES/unparsed/out" "$CASES/unparsed/out/$grade/$run.session.txt"

# a per-instance table with one cell's power doubled
mkdir -p "$CASES/doctored/$grade"
for file in "$POWER_BREAKDOWN_DIR/$grade/$run".*; do
  ln -s "$(realpath "$file")" "$CASES/doctored/$grade/"
done
rm "$CASES/doctored/$grade/$run.instances.tsv"
awk -f "$here/double_largest.awk" "$POWER_BREAKDOWN_DIR/$grade/$run.instances.tsv" "$POWER_BREAKDOWN_DIR/$grade/$run.instances.tsv" > "$CASES/doctored/$grade/$run.instances.tsv"
expect doctored "groups add up to .* FAIL" python3 scripts/power_breakdown.py runs "$CASES/doctored/$grade" "$POWER_DIR/$grade" 0.7398 $run

# a run whose bench log gives no power window
mkdir -p "$CASES/no_window/power/$grade"
for file in "$POWER_DIR/$grade"/*; do
  ln -s "$(realpath "$file")" "$CASES/no_window/power/$grade/"
done
rm "$CASES/no_window/power/$grade/${run}_gates.log"
grep -v '^FIGURE power_' "$POWER_DIR/$grade/${run}_gates.log" > "$CASES/no_window/power/$grade/${run}_gates.log"
expect no_window "power window missing" python3 scripts/power_breakdown.py runs "$CASES/doctored/$grade" "$CASES/no_window/power/$grade" 0.7398 $run

exit $status
