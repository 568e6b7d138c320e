#!/usr/bin/env bash
# "compare WORK RUN..." holds the hand-off constraints to the project's;
# "readme FOLDER WORK ABSTRACT_LOG" writes the hand-off's README.txt;
# "check FOLDER FILE..." fails on a missing or empty view;
# "periods FOLDER MODE=LIMITS..." holds each mode's clock to its grade's limits;
# "spares FOLDER LEVEL=DEF..." holds each level's spare cell list to its DEF.
set -u

# COMPARISON
# Each mode and corner was timed once with the project's constraints and
# once with the hand-off's. The reference pin, every port's setup and hold
# slack and the worst slacks must be the same.
compare() {
  local work=$1
  shift
  local failed=0
  for run in "$@"; do
    local project=$work/project_$run.txt
    local handoff=$work/handoff_$run.txt
    if [ ! -s "$project" ] || [ ! -s "$handoff" ]; then
      echo "handoff sdc $run: missing result FAIL"
      failed=1
      continue
    fi
    local ports
    ports=$(grep -c '^port ' "$project")
    if cmp -s "$project" "$handoff" && [ "$ports" -gt 0 ]; then
      echo "handoff sdc $run: reference $(awk '/^reference/{print $2}' "$project"), $ports ports agree"
    else
      echo "handoff sdc $run: results differ FAIL"
      diff "$project" "$handoff" | head -6
      failed=1
    fi
  done
  [ $failed -eq 0 ]
}

# LISTING
readme() {
  local folder=$1
  local work=$2
  local abstract_log=$3
  local size notch
  size=$(awk '/^ *SIZE /{print $2 " x " $4; exit}' "$folder/bowhead_rse.lef")
  notch=$(sed -n 's/.*less the notch (\([^)]*\) um).*/\1/p' "$abstract_log")
  if [ -z "$size" ] || [ -z "$notch" ]; then
    echo "handoff: no outline or notch in $folder/bowhead_rse.lef or $abstract_log"
    return 1
  fi
  {
    echo "bowhead_rse hand-off views"
    echo
    echo "Files"
    echo "  bowhead_rse.gds         layout of the top with the eight rse_tile layouts merged"
    echo "  bowhead_rse.lef         abstract of the top ($size um, L-shaped outline)"
    echo "  bowhead_rse_SS.lib      timing view at SS (TT, FF alike), functional mode at 739.8 ps, without input drivers"
    echo "  bowhead_rse.v           final netlist of the top, scan chains stitched; rse_tile is a module of rse_tile.v"
    echo "  rse_tile.v              final netlist of the tile, scan chains stitched"
    echo "  LEVEL_CORNER.spef       parasitics of each level at sign-off's extraction corners SS, TT and FF"
    echo "  bowhead_rse_func.sdc    functional constraints of the 1.35168 GHz grade (739.8 ps), standing alone"
    echo "  bowhead_rse_func_1g23.sdc  functional constraints of the 1.2288 GHz grade (813.8 ps), standing alone"
    echo "  bowhead_rse_shift.sdc   scan shift constraints (10 ns, both grades), standing alone"
    echo "  LEVEL_spare_cells.txt   spare cells of each level: kind, instance, cell, place, orientation, group"
    echo
    echo "Memories"
    echo "  The seven 256x128 table and tap memories (fakeram_256x128) are abstract cells of"
    echo "  the platform, which has no layout for them: in the GDS each is an instance of an"
    echo "  empty cell, and their timing is the platform's typical view. The chip must supply"
    echo "  the memories' layout and views."
    echo
    echo "Outline"
    echo "  The LEF's SIZE is the bounding box. The notch belongs to the chip:"
    echo "    $notch um (x0 y0 x1 y1)"
    echo "  Every layer that the top uses (implants and M1 to M9) is blocked over the rest of"
    echo "  the box. Within 1 um of the notch the abstract holds the top's own shapes, so that"
    echo "  the tap port's pins on the notch edge can be reached from the notch through their"
    echo "  layer and the one above. Placed at R0 with its origin on a multiple of 1.728 um in"
    echo "  x and 8.64 um in y, the top has its pins on the platform's tracks. A placer that"
    echo "  takes the block by its SIZE keeps standard cells out of the notch."
    echo
    echo "Spare cells"
    echo "  Each level holds groups of spare logic gates for a change in metal only, with"
    echo "  their inputs tied low by the group's tie cell (spare_gNN_tie, net spare_gNN_low)"
    echo "  and their outputs open. The lists are written from each level's final DEF. A"
    echo "  tile's cells are given in the tile's own coordinates, and each of the eight"
    echo "  tiles holds them at its own place and orientation in the top."
    echo
    echo "Parasitics"
    echo "  The platform's extraction rules hold one model, which every corner takes, so the"
    echo "  three files of a level hold the same parasitics."
    echo
    echo "Speed grades"
    echo "  One layout serves both grades. It is built at 1.35168 GHz (739.8 ps), and"
    echo "  sign-off judges it at that clock and at 1.2288 GHz (813.8 ps). Each functional"
    echo "  file sets its grade's clock period; port budgets, derates and loads are the"
    echo "  same in both."
    echo
    echo "Port reference"
    echo "  Port budgets count from the clock at one register of the top. The SDC names it"
    echo "  for each corner; set port_reference_corner to TT or FF before reading it there."
    for corner in SS TT FF; do
      awk -v corner=$corner '/^reference/{printf "  %s  %s, clock arrival %.1f ps early, %.1f ps late\n", corner, $2, $3, $4}' \
        "$work/project_func_$corner.txt"
    done
  } > "$folder/README.txt"
}

# CHECK
# Every expected view must be there and hold something, and no constraint
# file may read another file.
check() {
  local folder=$1
  shift
  local failed=0
  for name in "$@"; do
    if [ -s "$folder/$name" ]; then
      printf '  %12d  %s\n' "$(stat -c %s "$folder/$name")" "$name"
    elif [ -e "$folder/$name" ]; then
      echo "  empty         $name"
      failed=$((failed + 1))
    else
      echo "  missing       $name"
      failed=$((failed + 1))
    fi
  done
  for file in "$folder"/*.sdc; do
    if [ -e "$file" ] && grep -nE '^\s*(source|read_sdc|include)\b' "$file"; then
      echo "  reads another file: $(basename "$file")"
      failed=$((failed + 1))
    fi
  done
  if [ $failed -eq 0 ]; then
    echo "handoff check: $# views PASS"
  else
    echo "handoff check: $failed of $# views missing, empty or not standing alone FAIL"
    return 1
  fi
}

# CLOCK PERIODS
# Each mode's standalone constraints must create exactly one clock, at the
# period that the grade's limits give for the mode (func_1g23 is a func
# mode), within 0.05 ps.
periods() {
  local folder=$1
  shift
  local failed=0
  for pair in "$@"; do
    local mode=${pair%%=*}
    local limits=${pair#*=}
    local sdc=$folder/bowhead_rse_$mode.sdc
    local expected found
    expected=$(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
periods = [clock["period_ns"] for clock in clocks if sys.argv[2] in clock.get("modes", [sys.argv[2]]) and "period_ns" in clock]
print(f"{1000 * periods[0]:.1f}" if len(periods) == 1 else "")
' "$limits" "${mode%%_*}" 2>/dev/null)
    found=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*$/\1/p' "$sdc" 2>/dev/null)
    if [ -z "$expected" ]; then
      echo "handoff period $mode: no single period for ${mode%%_*} in $limits FAIL"
      failed=1
    elif [ "$(echo "$found" | grep -c .)" -ne 1 ]; then
      echo "handoff period $mode: $(echo "$found" | grep -c .) clocks in $(basename "$sdc"), not one FAIL"
      failed=1
    elif awk -v found="$found" -v expected="$expected" 'BEGIN { exit !(found - expected > 0.05 || expected - found > 0.05) }'; then
      echo "handoff period $mode: $found ps, the grade's limits give $expected ps FAIL"
      failed=1
    else
      echo "handoff period $mode: $found ps, as $(basename "$limits") gives PASS"
    fi
  done
  [ $failed -eq 0 ]
}

# SPARE CELLS
# Each level's list must be there, say what generated it, and hold one row
# for each spare cell of the level's final DEF, counted here apart from the
# script that writes the list. A level without spare cells fails.
spares() {
  local folder=$1
  shift
  local failed=0
  for pair in "$@"; do
    local level=${pair%%=*}
    local def=${pair#*=}
    local view=$folder/${level}_spare_cells.txt
    local listed placed
    if [ ! -s "$view" ]; then
      echo "handoff spares $level: $(basename "$view") missing or empty FAIL"
      failed=1
      continue
    fi
    if ! head -1 "$view" | grep -q '^# Spare cells of .*, generated by '; then
      echo "handoff spares $level: $(basename "$view") has no generated-by line FAIL"
      failed=1
      continue
    fi
    listed=$(grep -cv '^#' "$view")
    placed=$(awk '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { exit } inside && $1 == "-" && $2 ~ /^spare_g/ { count++ } END { print count + 0 }' "$def")
    if [ "$listed" -eq 0 ]; then
      echo "handoff spares $level: no spare cell listed, $placed in $(basename "$def") FAIL"
      failed=1
    elif [ "$listed" -ne "$placed" ]; then
      echo "handoff spares $level: $listed listed, $placed in $(basename "$def") FAIL"
      failed=1
    else
      echo "handoff spares $level: $listed listed, $placed in $(basename "$def") PASS"
    fi
  done
  [ $failed -eq 0 ]
}

case ${1:-} in
  compare) shift; compare "$@" ;;
  readme) shift; readme "$@" ;;
  check) shift; check "$@" ;;
  periods) shift; periods "$@" ;;
  spares) shift; spares "$@" ;;
  *) echo "usage: $0 compare WORK RUN... | readme FOLDER WORK ABSTRACT_LOG | check FOLDER FILE... | periods FOLDER MODE=LIMITS... | spares FOLDER LEVEL=DEF..."; exit 2 ;;
esac
