#!/bin/sh
# Bad inputs for the hand-off's own checks, each in a copy of the last
# make handoff: every case must fail, and the script passes when all do.
# A copy links to the views and replaces only the file that a case spoils.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/1g35}
out=$build/checks/handoff_bad
rm -rf $out && mkdir -p $out
files=$(make --no-print-directory -s --eval='handoff-files: ; @echo $(HANDOFF_FILES)' handoff-files)
runs=$(make --no-print-directory -s --eval='handoff-runs: ; @echo $(HANDOFF_RUNS)' handoff-runs)
periods=$(make --no-print-directory -s --eval='handoff-periods: ; @echo $(HANDOFF_PERIODS)' handoff-periods)
cases=0
caught=0

copy () {
  mkdir -p $2
  cp -as "$(realpath $1)"/. $2/
}

# $1 name; the rest is the command that must fail.
expect_failure () {
  name=$1
  shift
  cases=$((cases + 1))
  if "$@" > $out/$name.log 2>&1; then
    echo "handoff bad input $name: passed the check"
  else
    caught=$((caught + 1))
    echo "handoff bad input $name: failed as expected"
    grep -E 'FAIL|^[<>]|^ +(missing|empty|reads)' $out/$name.log | head -4 | sed 's/^/  /'
  fi
}

# AN EMPTY VIEW
copy $build/handoff $out/empty_view
rm $out/empty_view/bowhead_rse_TT.spef && : > $out/empty_view/bowhead_rse_TT.spef
expect_failure empty_view bash scripts/handoff.sh check $out/empty_view $files

# A MISSING VIEW
copy $build/handoff $out/missing_view
rm $out/missing_view/bowhead_rse.lef
expect_failure missing_view bash scripts/handoff.sh check $out/missing_view $files

# CONSTRAINTS THAT READ ANOTHER FILE
copy $build/handoff $out/sourcing_sdc
sed -i '1i source /opt/signoff/sdc.tcl' $out/sourcing_sdc/bowhead_rse_func.sdc
expect_failure sourcing_sdc bash scripts/handoff.sh check $out/sourcing_sdc $files

# THE 1.2288 GHZ GRADE AT THE OTHER GRADE'S PERIOD
copy $build/handoff $out/grade_period
sed -i 's/^\(create_clock .*-period\) 813.8 /\1 739.8 /' $out/grade_period/bowhead_rse_func_1g23.sdc
grep -q '^create_clock .*-period 739.8 ' $out/grade_period/bowhead_rse_func_1g23.sdc || echo "handoff bad input grade_period: clock not found"
expect_failure grade_period bash scripts/handoff.sh periods $out/grade_period $periods

# A PORT SLACK THAT DIFFERS
# The hand-off constraints' tick budget at SS is 1 ps longer than the
# project's; the other results are those of the last run.
copy $build/handoff_work $out/slack
sed -i 's/^\(set_input_delay .* -max\) 370 \(\[get_ports tick\]\)$/\1 371 \2/' $out/slack/bowhead_rse_func.sdc
grep -q ' -max 371 \[get_ports tick\]' $out/slack/bowhead_rse_func.sdc || echo "handoff bad input slack: tick budget not found"
rm -f $out/slack/handoff_func_SS.txt $out/slack/handoff_func_SS.log $out/slack/handoff_func_SS.out
make --no-print-directory -s BUILD=$build HANDOFF_WORK=$out/slack $out/slack/handoff_func_SS.txt > $out/slack_timing.log 2>&1
expect_failure slack bash scripts/handoff.sh compare $out/slack $runs

echo "handoff bad inputs: $caught of $cases failed as expected"
[ $caught -eq $cases ]
