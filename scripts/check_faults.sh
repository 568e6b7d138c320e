#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/1g35}
export BUILD=$build
tile_placed=${TILE_PLACED:-$build/rse_tile/2_place.def}
tile_final=${TILE_FINAL:-$build/rse_tile/5_final.def}
release_def=${RELEASE_DEF:-build/release_1_2/build/eco/rse_tile/6_eco.def}
top_placed=${TOP_PLACED:-$build/bowhead_rse/2_place.def}
tile_lef=${TILE_LEF:-$build/rse_tile/rse_tile.lef}
tile_netlist=${TILE_NETLIST:-$build/rse_tile/synth/netlist.v}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cell_lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
out=$build/checks/faults
mkdir -p $out
failures=0

# A case damages a copy of a placed or final DEF and expects the check to fail on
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
      openroad -exit -no_splash -threads 2 tests/cases/damage.tcl > $out/${fault}_good.log 2>&1
  fi
  env FAULT=$fault DEF_IN=$placed DEF_OUT=$out/$fault.def TILE_LEF=$tile_lef \
    openroad -exit -no_splash -threads 2 tests/cases/damage.tcl > $out/${fault}_damage.log 2>&1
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
  report $fault
}

report () {
  echo "$1: $verdict, exit $(cat $out/${1}_bad.status)"
  echo "  undamaged: $good_line"
  echo "  damaged:   $bad_line"
  [ $verdict = ok ] || failures=$((failures + 1))
}

# A flat timing case edits a copy of the top's constraints with a sed script
# and expects one session to fail with the text given, where the undamaged
# constraints pass it. $1 fault, $2 sed script, $3 file edited, $4 session,
# $5 text expected on the failing line
run_flat_case () {
  fault=$1 edit=$2 file=$3 session=$4 expected=$5
  constraints=$out/${fault}_constraints
  rm -rf $constraints
  mkdir -p $constraints
  cp constraints/bowhead_rse/*.sdc $constraints/
  sed -i -f $edit $constraints/$file
  verdict=ok
  cmp -s constraints/bowhead_rse/$file $constraints/$file && verdict=wrong
  for copy in good bad; do
    folder=constraints/bowhead_rse
    [ $copy = bad ] && folder=$constraints
    make --no-print-directory flat-timing-$session BUILD=$build FLAT_CONSTRAINTS=$folder \
      FLAT_TIMING_DIR=$out/${fault}_$copy > $out/${fault}_$copy.log 2>&1
    echo $? > $out/${fault}_$copy.status
  done
  good_line=$(grep "^flat timing" $out/${fault}_good.log)
  bad_line=$(grep "^flat timing" $out/${fault}_bad.log)
  case "$good_line" in *" PASS") ;; *) verdict=wrong ;; esac
  case "$bad_line" in *"$expected"*" FAIL") ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
}

# A cell breakdown case edits a copy of the tile's synthesized netlist with
# a sed script and expects the count to stop with the text given, where the
# undamaged netlist is counted in full. $1 fault, $2 sed script, $3 text
# expected on the failing line
run_breakdown_case () {
  fault=$1 edit=$2 expected=$3
  sed -f $edit $tile_netlist > $out/$fault.v
  verdict=ok
  cmp -s $tile_netlist $out/$fault.v && verdict=wrong
  for copy in good bad; do
    netlist=$tile_netlist
    [ $copy = bad ] && netlist=$out/$fault.v
    python3 scripts/cell_breakdown.py rse_tile $netlist $cell_lefs > $out/${fault}_$copy.log 2>&1
    echo $? > $out/${fault}_$copy.status
  done
  good_line=$(grep "instances in the netlist" $out/${fault}_good.log)
  bad_line=$(grep "^cell breakdown" $out/${fault}_bad.log)
  [ -n "$good_line" ] && [ "$(cat $out/${fault}_good.status)" -eq 0 ] || verdict=wrong
  case "$bad_line" in *" FAIL, "*"$expected"*) ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
}

# A spare cell case writes the spare cell list of a small DEF with six spare
# cells, as make handoff does, and checks it against that DEF; the damaged
# copy of the list, edited with a sed script or left out, must fail the
# check with the text given. $1 fault, $2 sed script or "missing", $3 text
# expected on the failing line
spare_def=tests/cases/spare_cells/spares.def
run_spare_case () {
  fault=$1 edit=$2 expected=$3
  rm -rf $out/${fault}_good $out/$fault
  mkdir -p $out/${fault}_good $out/$fault
  tclsh scripts/spare_cells.tcl rse_tile $spare_def $out/${fault}_good/rse_tile_spare_cells.txt > $out/${fault}_list.log 2>&1
  verdict=ok
  if [ "$edit" != missing ]; then
    sed -f $edit $out/${fault}_good/rse_tile_spare_cells.txt > $out/$fault/rse_tile_spare_cells.txt
    cmp -s $out/${fault}_good/rse_tile_spare_cells.txt $out/$fault/rse_tile_spare_cells.txt && verdict=wrong
  fi
  for copy in good bad; do
    folder=$out/${fault}_good
    [ $copy = bad ] && folder=$out/$fault
    bash scripts/handoff.sh spares $folder rse_tile=$spare_def > $out/${fault}_$copy.log 2>&1
    echo $? > $out/${fault}_$copy.status
  done
  good_line=$(grep "^handoff spares" $out/${fault}_good.log)
  bad_line=$(grep "^handoff spares" $out/${fault}_bad.log)
  case "$good_line" in *" 6 listed, 6 in "*" PASS") ;; *) verdict=wrong ;; esac
  case "$bad_line" in *"$expected"*" FAIL") ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
}

# A release case runs the check that a rebuilt release is the released one
# (scripts/check_base.py) on a copy of the tile's DEF of release 1.2, as
# make release-1.2 rebuilt it, in which tests/cases/release/change_def.py
# has moved one filler cell. The check must fail with the text given, where
# the undamaged DEF passes it against the sum in the release notes.
# $1 fault, $2 text expected on the failing line
run_release_case () {
  fault=$1 expected=$2
  verdict=ok
  cp $release_def $out/$fault.def > $out/${fault}_damage.log 2>&1 || verdict=wrong
  python3 tests/cases/release/change_def.py $out/$fault.def >> $out/${fault}_damage.log 2>&1 || verdict=wrong
  cmp -s $release_def $out/$fault.def && verdict=wrong
  for copy in good bad; do
    def=$release_def
    [ $copy = bad ] && def=$out/$fault.def
    python3 scripts/check_base.py rse_tile $def doc/release_notes.rst 1.2 > $out/${fault}_$copy.log 2>&1
    echo $? > $out/${fault}_$copy.status
  done
  good_line=$(grep "^base rse_tile" $out/${fault}_good.log)
  bad_line=$(grep "^base rse_tile" $out/${fault}_bad.log)
  case "$good_line" in *" PASS") ;; *) verdict=wrong ;; esac
  case "$bad_line" in *"FAIL"*"$expected"*) ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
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
run_case spare_moved rse_tile $tile_final scripts/check_spares.tcl placement final "1 moved"
run_case spare_pool rse_tile $tile_final scripts/check_spares.tcl pool final "nor4 0 of 4"
run_flat_case port_reference tests/cases/no_port_reference.sed interfaces.sdc func_SS "not from the port reference"
run_breakdown_case truncated_netlist tests/cases/truncated_netlist.sed "ends before endmodule"
run_breakdown_case unknown_pin tests/cases/unknown_pin.sed "has no pin QM"
run_spare_case spare_row tests/cases/spare_cells/drop_row.sed "5 listed, 6 in spares.def"
run_spare_case spare_empty tests/cases/spare_cells/header_only.sed "no spare cell listed, 6 in spares.def"
run_spare_case spare_missing missing "rse_tile_spare_cells.txt missing or empty"
run_release_case release_def "differs from release 1.2's"

if [ $failures -ne 0 ]; then
  echo "faults: FAIL, $failures cases"
  exit 1
fi
echo "faults: PASS"
