#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

tile_placed=${TILE_PLACED:-build/rse_tile/2_place.def}
top_placed=${TOP_PLACED:-build/bowhead_rse/2_place.def}
tile_lef=${TILE_LEF:-build/rse_tile/rse_tile.lef}
out=build/checks/faults
mkdir -p $out
failures=0

# A case damages a copy of a placed DEF and expects the check to fail on
# the item, with the text given, where the undamaged copy passes it. The
# wire case compares a wire on M8 with one on M5, since a placed DEF has no
# wires. $1 fault, $2 level, $3 placed DEF, $4 check script, $5 item,
# $6 stage, $7 text expected on the failing item's line
run_case () {
  fault=$1 level=$2 placed=$3 script=$4 item=$5 stage=$6 expected=$7
  good=$placed
  if [ $fault = wire ]; then
    good=$out/${fault}_good.def
    env FAULT=wire WIRE_LAYER=M5 DEF_IN=$placed DEF_OUT=$good TILE_LEF=$tile_lef \
      openroad -exit -no_splash -threads 2 tests/faults/damage.tcl > $out/${fault}_good.log 2>&1
  fi
  env FAULT=$fault DEF_IN=$placed DEF_OUT=$out/$fault.def TILE_LEF=$tile_lef \
    openroad -exit -no_splash -threads 2 tests/faults/damage.tcl > $out/${fault}_damage.log 2>&1
  for copy in good bad; do
    def=$good
    [ $copy = bad ] && def=$out/$fault.def
    env LEVEL=$level DEF=$def STAGE=$stage TILE_DEF=$tile_placed TILE_LEF=$tile_lef \
      openroad -exit -no_splash -threads 2 $script > $out/${fault}_$copy.log 2>&1
    echo $? > $out/${fault}_$copy.status
  done
  good_line=$(grep "^$item " $out/${fault}_good.log)
  bad_line=$(grep "^$item " $out/${fault}_bad.log)
  verdict=ok
  case "$good_line" in *" PASS "*) ;; *) verdict=wrong ;; esac
  case "$bad_line" in *" FAIL "*"$expected"*) ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  echo "$fault: $verdict, exit $(cat $out/${fault}_bad.status)"
  echo "  undamaged: $good_line"
  echo "  damaged:   $bad_line"
  [ $verdict = ok ] || failures=$((failures + 1))
}

layout=scripts/check_layout_targets.tcl
shares=scripts/cell_shares.tcl
run_case pin rse_tile $tile_placed $layout pins place "1 not (tap_valid)"
run_case chain rse_tile $tile_placed $layout chains place "1 off chain"
run_case wire rse_tile $tile_placed $layout routing route "1 of 1 routed signal nets above M6"
run_case flip bowhead_rse $top_placed $layout macros place "u_tile_5 R0"
run_case notch bowhead_rse $top_placed $layout keepouts place "1 cells"
run_case slvt rse_tile $tile_placed $shares slvt place "at most 25%"
run_case ungated rse_tile $tile_placed $shares gated_flops place "0 of"

if [ $failures -ne 0 ]; then
  echo "faults: FAIL, $failures cases"
  exit 1
fi
echo "faults: PASS"
