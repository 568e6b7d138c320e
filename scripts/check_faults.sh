#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
tile_placed=${TILE_PLACED:-$build/rse_tile/2_place.def}
tile_final=${TILE_FINAL:-$build/rse_tile/5_final.def}
tile_eco=${TILE_ECO:-$build/eco/rse_tile/6_eco.def}
tile_used=${TILE_USED:-$build/eco/rse_tile/spares_used.txt}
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

# The spare cell lists of a metal-only change, written from a small DEF
# whose change uses two spare gates, with the list of those gates. The
# damaged copy is the free list, the list of gates in use, or the change's
# list that the lists are written from: a sed script edits it, "missing"
# leaves it out and "stale" writes the free list as if no gate were in use.
# Either the hand-off check or, for the change's list, the script that
# writes the lists must fail with the text given. $1 fault, $2 list (free,
# used or change), $3 sed script, "missing" or "stale", $4 text expected
spare_eco_def=tests/cases/spare_cells/spares_eco.def
spare_eco_used=tests/cases/spare_cells/spares_used.txt
run_spare_eco_case () {
  fault=$1 list=$2 edit=$3 expected=$4
  rm -rf $out/${fault}_good $out/$fault
  mkdir -p $out/${fault}_good $out/$fault
  tclsh scripts/spare_cells.tcl rse_tile $spare_eco_def $out/${fault}_good/rse_tile_spare_cells.txt $spare_eco_used \
    $out/${fault}_good/rse_tile_spare_cells_used.txt > $out/${fault}_good_list.log 2>&1
  written=$?
  verdict=ok
  [ $written -eq 0 ] || verdict=wrong
  if [ $list = change ]; then
    # the lists written from a damaged copy of the change's list
    sed -f $edit $spare_eco_used > $out/$fault/change_list.txt
    cmp -s $spare_eco_used $out/$fault/change_list.txt && verdict=wrong
    tclsh scripts/spare_cells.tcl rse_tile $spare_eco_def $out/$fault/rse_tile_spare_cells.txt $out/$fault/change_list.txt \
      $out/$fault/rse_tile_spare_cells_used.txt > $out/${fault}_bad.log 2>&1
    echo $? > $out/${fault}_bad.status
    good_line=$(grep "^spare cells" $out/${fault}_good_list.log | tail -1)
    bad_line=$(grep "^spare cells" $out/${fault}_bad.log)
    case "$good_line" in *" 2 gates in use "*) ;; *) verdict=wrong ;; esac
  else
    # the hand-off check on a damaged copy of one of the written lists
    cp $out/${fault}_good/*.txt $out/$fault/
    view=rse_tile_spare_cells.txt
    [ $list = used ] && view=rse_tile_spare_cells_used.txt
    case $edit in
      missing) rm -f $out/$fault/$view ;;
      stale) tclsh scripts/spare_cells.tcl rse_tile $spare_eco_def $out/$fault/$view > /dev/null ;;
      *) sed -f $edit $out/${fault}_good/$view > $out/$fault/$view ;;
    esac
    cmp -s $out/${fault}_good/$view $out/$fault/$view && verdict=wrong
    for copy in good bad; do
      folder=$out/${fault}_good
      [ $copy = bad ] && folder=$out/$fault
      bash scripts/handoff.sh spares $folder rse_tile=$spare_eco_def=$spare_eco_used > $out/${fault}_$copy.log 2>&1
      echo $? > $out/${fault}_$copy.status
    done
    [ "$(cat $out/${fault}_good.status)" -eq 0 ] || verdict=wrong
    good_line=$(grep "^handoff spares" $out/${fault}_good.log | tr '\n' ' ')
    bad_line=$(grep "^handoff spares.*FAIL" $out/${fault}_bad.log)
    case "$good_line" in *" 4 listed, 6 in "*" less 2 in use PASS "*" 2 listed, 2 connected in "*" PASS ") ;; *) verdict=wrong ;; esac
  fi
  case "$bad_line" in *"$expected"*" FAIL") ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
}

# A spare cell case of a metal-only change checks the change's tile with
# the list of the spare gates it connected, damaged in a copy of either:
# a sed script of tests/cases/spare_cells edits the list, or a fault of
# tests/cases/damage.tcl damages the DEF at the list's first gate. The
# check must fail on the item, with the text given, where the undamaged
# pair passes it. $1 fault, $2 sed script or damage.tcl fault, $3 item,
# $4 text expected on the failing item's line
run_eco_spare_case () {
  fault=$1 damage=$2 item=$3 expected=$4
  verdict=ok
  def=$tile_eco
  used=$tile_used
  case $damage in
    *.sed)
      used=$out/$fault.txt
      sed -f $damage $tile_used > $used
      cmp -s $tile_used $used && verdict=wrong
      ;;
    *)
      def=$out/$fault.def
      gate=$(awk '!/^[ \t]*(#|$)/ { print $4; exit }' $tile_used)
      env FAULT=$damage SPARE_INSTANCE=$gate DEF_IN=$tile_eco DEF_OUT=$def \
        openroad -exit -no_splash -threads 2 tests/cases/damage.tcl > $out/${fault}_damage.log 2>&1
      ;;
  esac
  if [ ! -e $out/eco_spares_good.status ]; then
    env LEVEL=rse_tile DEF=$tile_eco PLACED_DEF=$tile_placed USED_SPARES=$tile_used \
      openroad -exit -no_splash -threads 2 scripts/check_spares.tcl > $out/eco_spares_good.log 2>&1
    echo $? > $out/eco_spares_good.status
  fi
  env LEVEL=rse_tile DEF=$def PLACED_DEF=$tile_placed USED_SPARES=$used \
    openroad -exit -no_splash -threads 2 scripts/check_spares.tcl > $out/${fault}_bad.log 2>&1
  echo $? > $out/${fault}_bad.status
  cp $out/eco_spares_good.status $out/${fault}_good.status
  good_line=$(grep "^$item " $out/eco_spares_good.log)
  bad_line=$(grep "^$item " $out/${fault}_bad.log)
  [ "$(cat $out/${fault}_good.status)" -eq 0 ] || verdict=wrong
  case "$good_line" in *" PASS "*) ;; *) verdict=wrong ;; esac
  case "$bad_line" in *" FAIL "*"$expected"*) ;; *) verdict=wrong ;; esac
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  report $fault
}

# A top ECO case runs the top's ECO stage into a scratch folder on a copy of
# the rebuilt 1.1 top with one file damaged: the DEF by
# tests/cases/eco_base/change_base.py (one filler moved by a site), or the
# netlist by a sed script of tests/cases/eco_base. The stage must stop with
# the text given and leave none of its copy behind, where its check on the
# built stage passes. Needs the top's ECO stage built. $1 fault, $2 damage
# script, $3 text expected on the failing line
run_eco_top_case () {
  fault=$1 damage=$2 expected=$3
  verdict=ok
  source=$out/${fault}_source scratch=$out/${fault}_eco
  rm -rf $source $scratch && mkdir -p $source
  for kind in def odb v spef; do
    ln -s "$(readlink -f $build/bowhead_rse/5_final.$kind)" $source/5_final.$kind
  done
  case $damage in
    *.py)
      rm $source/5_final.def && cp $build/bowhead_rse/5_final.def $source/5_final.def
      python3 $damage $source/5_final.def > $out/${fault}_damage.log 2>&1 || verdict=wrong
      cmp -s $source/5_final.def $build/bowhead_rse/5_final.def && verdict=wrong
      ;;
    *.sed)
      rm $source/5_final.v && sed -f $damage $build/bowhead_rse/5_final.v > $source/5_final.v
      cmp -s $source/5_final.v $build/bowhead_rse/5_final.v && verdict=wrong
      ;;
  esac
  ${MAKE:-make} --no-print-directory bowhead_rse-eco-frozen-copy BUILD=$build > $out/${fault}_good.log 2>&1
  echo $? > $out/${fault}_good.status
  ${MAKE:-make} --no-print-directory $scratch/6_eco.odb BUILD=$build ECO_TOP=$scratch ECO_TOP_SOURCE=$source \
    > $out/${fault}_bad.log 2>&1
  echo $? > $out/${fault}_bad.status
  good_line=$(grep -c " PASS$" $out/${fault}_good.log)" PASS lines on the built stage"
  bad_line=$(grep -m1 -E "^(base|frozen) bowhead_rse: FAIL" $out/${fault}_bad.log)
  [ "$(cat $out/${fault}_good.status)" -eq 0 ] || verdict=wrong
  grep -q -E "^(base|frozen) bowhead_rse: FAIL" $out/${fault}_good.log && verdict=wrong
  [ "$(grep -c " PASS$" $out/${fault}_good.log)" -eq 4 ] || verdict=wrong
  case "$bad_line" in *"FAIL"*"$expected"*) ;; *) verdict=wrong ;; esac
  grep -q "^eco top: FAIL, the copy is not release 1.1's top; stage 6_eco deleted" $out/${fault}_bad.log || verdict=wrong
  [ "$(cat $out/${fault}_bad.status)" -ne 0 ] || verdict=wrong
  for kind in def odb v spef; do
    [ ! -e $scratch/6_eco.$kind ] || verdict=wrong
  done
  report $fault
}

layout=scripts/check_layout_targets.tcl
shares=scripts/cell_shares.tcl
rm -f $out/eco_spares_good.status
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
run_spare_eco_case spare_used_row used tests/cases/spare_cells/drop_row.sed "1 listed, 2 connected in spares_eco.def, 2 in spares_used.txt"
run_spare_eco_case spare_used_empty used tests/cases/spare_cells/header_only.sed "0 listed, 2 connected in spares_eco.def"
run_spare_eco_case spare_used_missing used missing "rse_tile_spare_cells_used.txt missing or empty"
run_spare_eco_case spare_free_stale free stale "6 listed, 6 in spares_eco.def less 2 in use"
run_spare_eco_case spare_change_unlisted change tests/cases/spare_cells/drop_used_gate.sed "spare_g01_inv_0 drives eco_tap_word_0_g1 and is not in"
run_eco_spare_case eco_spare_unlisted tests/cases/spare_cells/drop_used.sed outputs "not listed as used"
run_eco_spare_case eco_spare_tied tests/cases/spare_cells/list_tied.sed used "spare_g00_nand2_0/A still on the tie net spare_g00_low"
run_eco_spare_case eco_spare_retied spare_retied used "/A still on the tie net"
run_eco_spare_case eco_spare_moved spare_moved placement "1 moved"
run_eco_spare_case eco_spare_foreign tests/cases/spare_cells/list_foreign.sed list "is no spare gate of rse_tile"
run_eco_top_case eco_top_def tests/cases/eco_base/change_base.py "differs from release 1.1's"
run_eco_top_case eco_top_netlist tests/cases/eco_base/resize_cell.sed "6_eco.v differs from the 1.1 top's 5_final.v"

if [ $failures -ne 0 ]; then
  echo "faults: FAIL, $failures cases"
  exit 1
fi
echo "faults: PASS"
