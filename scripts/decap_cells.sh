#!/usr/bin/env bash
# Measures the decap cells of the ASAP7 kit with ngspice and the kit's
# transistor models: the small-signal capacitance between VDD and VSS and
# the static leakage current from VDD to VSS, at each corner below.
#
#   decap_cells.sh [-cells LIST] [-netlists DIR] OUT_DIR
#
# LIST holds one cell name a line (default: DECAPx1, x2, x4, x6 and x10 in
# R, L and SL). DIR holds the kit's cell netlists (default
# $PDK_ROOT/asap7/netlist): the extracted netlists (*.sp, with the layout's
# resistances and capacitances) give the figures, the schematic netlists
# (*.cdl) the transistors' share alone. The cells are read from the kit at
# run time into OUT_DIR, which gets the decks, their logs and
# decap_cells.csv. The script exits non-zero when a cell is missing, when
# ngspice fails, or when a result line is missing, unparsed or out of range.
set -u -o pipefail

cells_file=
netlists=${PDK_ROOT:-/opt/pdk}/asap7/netlist
while [ $# -gt 1 ]; do
  case $1 in
    -cells) cells_file=$2; shift 2 ;;
    -netlists) netlists=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: $0 [-cells LIST] [-netlists DIR] OUT_DIR" >&2
  exit 2
fi
out=$1
kit=${PDK_ROOT:-/opt/pdk}/asap7
models=$kit/models/ngspice
osdi=$kit/models/osdi/bsimcmg.osdi
liberty=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
ngspice=${NGSPICE:-ngspice}
# Small-signal frequency of the capacitance, and a lower one for the log.
freq=1e9
freq_low=1e8

fail() {
  echo "decap cells: $* FAIL" >&2
  exit 1
}

for file in "$osdi" "$models/7nm_TT.pm" "$models/7nm_SS.pm" "$models/7nm_FF.pm"; do
  [ -r "$file" ] || fail "missing $file"
done
command -v "$ngspice" > /dev/null || fail "no ngspice on PATH"

if [ -n "$cells_file" ]; then
  [ -r "$cells_file" ] || fail "missing cell list $cells_file"
  cells=$(grep -v -E '^[[:space:]]*(#|$)' "$cells_file")
else
  cells=$(for vt in R L SL; do for size in 1 2 4 6 10; do echo DECAPx${size}_ASAP7_75t_$vt; done; done)
fi
[ -n "$cells" ] || fail "empty cell list"

# CORNERS
# The capacitance is asked at 0.7 V and 25 C with each model set; the slow
# and fast corners are also run at the supply and temperature of the
# platform's Liberty at that corner (the slow one is the power corner).
# Each line: label, model set, supply in V, temperature in C.
corners="TT_0p70V_25C TT 0.70 25
SS_0p70V_25C SS 0.70 25
FF_0p70V_25C FF 0.70 25"
for set in SS FF; do
  lib=$(ls "$liberty"/asap7sc7p5t_INVBUF_RVT_${set}_nldm_*.lib* 2> /dev/null | head -1)
  [ -n "$lib" ] || fail "no $set Liberty in $liberty"
  pvt=$(zcat -f "$lib" | awk '/nom_voltage/{gsub(/[;[:space:]]/,"",$3); v=$3} /nom_temperature/{gsub(/[;[:space:]]/,"",$3); t=$3} v!="" && t!=""{print v, t; exit}')
  read -r volts temp <<< "$pvt"
  [[ "$volts" =~ ^[0-9.]+$ && "$temp" =~ ^-?[0-9.]+$ ]] || fail "unparsed corner in $lib"
  label=$(printf '%s_%sV_%sC' $set "$(printf '%.2f' "$volts" | tr . p)" "$temp")
  corners="$corners
$label $set $volts $temp"
done

mkdir -p "$out"
csv=$out/decap_cells.csv
rows=$out/rows.tmp
: > "$rows"

# NETLISTS
# extract FILE CELL FORM: the cell's subcircuit, with the extracted form's
# own parasitic subcircuits, renamed to CELL_FORM, in ngspice's syntax:
# devices start with N (the models are OSDI devices), carry no W (the model
# has fins, not a width), and the extraction's $ annotations are dropped.
extract() {
  local file=$1 cell=$2 form=$3
  if [ "$form" = layout ]; then
    awk -v cell="$cell" '
      $1 == "*" && $2 == "Design:" { keep = ($3 == cell) }
      keep { print }
      keep && $1 == ".subckt" && $2 == cell { main = 1 }
      main && tolower($1) == ".ends" { exit }' "$file"
  else
    awk -v cell="$cell" '
      toupper($1) == ".SUBCKT" && $2 == cell { keep = 1 }
      keep { print }
      keep && toupper($1) == ".ENDS" { exit }' "$file"
  fi | sed -e 's/[[:space:]]*\$.*$//' -e 's/%/_/g' | awk -v cell="$cell" -v form="$form" '
    $0 == "+" { next }
    tolower($1) == ".subckt" && $2 == cell { $2 = cell "_" form }
    /^[Mm]/ { sub(/^[Mm]/, "N"); gsub(/[[:space:]][Ww]=[^[:space:]]*/, "") }
    { print }'
}

# instance NAME SUBCKT VDD VSS FILE: an instance line in the order of the
# subcircuit's ports, then a .nodeset line that starts each transistor of
# the cell's own subcircuit on its working state (n-channel gates at VDD,
# p-channel gates at VSS, the other nodes at the rail of their channel), so
# that the operating point is not left to the simulator's stepping.
instance() {
  awk -v name="$1" -v sub_name="$2" -v vdd="$3" -v vss="$4" -v vhigh="$5" -v vlow="$6" '
    tolower($1) == ".subckt" && $2 == sub_name {
      line = name
      for (i = 3; i <= NF; i++) {
        if (toupper($i) == "VDD") line = line " " vdd
        else if (toupper($i) == "VSS") line = line " " vss
        else { print "port " $i; exit 1 }
      }
      print line " " sub_name
      inside = 1
      next
    }
    inside && tolower($1) == ".ends" { inside = 0; done = 1 }
    inside && /^N/ {
      type = ""
      for (i = 5; i <= NF; i++) if (tolower($i) ~ /^(n|p)mos_/) type = substr(tolower($i), 1, 1)
      if (type == "") { print "model of " $1; exit 1 }
      on = type == "n" ? vhigh : vlow
      rail = type == "n" ? vlow : vhigh
      set[$3] = on
      if (toupper($2) != "VDD" && toupper($2) != "VSS") set[$2] = rail
      if (toupper($4) != "VDD" && toupper($4) != "VSS") set[$4] = rail
    }
    END {
      if (!done) exit 1
      line = ".nodeset"
      for (node in set) line = line " v(" name "." node ")=" set[node]
      print line
    }' "$7"
}

# estimate SUBCKT_FILE MODEL_FILE: the oxide capacitance of the gates, fin
# count times the capacitance of one fin, (2 HFIN + TFIN - DELTAWCV) wide
# and (L + XL - 2 DLC) long, over EOT, plus the two overlaps CGSO and CGDO
# over the same width (the model's triple-gate form). Prints fins and fF.
estimate() {
  awk '
    FNR == 1 { file++ }
    file == 1 && tolower($1) == ".model" { model = tolower($2); next }
    file == 1 && model != "" {
      gsub(/=/, " = ")
      sub(/^\+/, "")
      for (i = 1; i < NF; i++) if ($(i + 1) == "=") p[model, tolower($i)] = $(i + 2)
      next
    }
    file == 2 && /^N/ {
      m = ""; nfin = 0; l = 0
      for (i = 2; i <= NF; i++) {
        f = tolower($i)
        if (f ~ /^(n|p)mos_/) m = f
        if (f ~ /^nfin=/) nfin = substr(f, 6) + 0
        if (f ~ /^l=/) { l = substr(f, 3); sub(/n$/, "e-9", l); l = l + 0 }
      }
      if (m == "" || nfin <= 0 || l <= 0 || !((m, "eot") in p)) { bad = 1; exit }
      w = 2 * p[m, "hfin"] + p[m, "tfin"] - p[m, "deltawcv"]
      len = l + p[m, "xl"] - 2 * p[m, "dlc"]
      cfin = w * (8.854e-12 * p[m, "epsrox"] * len / p[m, "eot"] + p[m, "cgso"] + p[m, "cgdo"])
      fins += nfin
      c += nfin * cfin
    }
    END {
      if (bad || fins == 0) exit 1
      printf "%d %.4f\n", fins, c * 1e15
    }' "$2" "$1"
}

number='^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$'

# run DIR DECK NAMES: runs ngspice on DIR/DECK.sp and prints "NAME VALUE"
# for each result line named; fails on an error, on an operating point not
# reached directly from the .nodeset start (a transient one is a
# pseudo-steady state, not a solution), or on a missing, repeated or
# unparsed result.
run() {
  local dir=$1 deck=$2 name value
  shift 2
  (cd "$dir" && timeout 300 "$ngspice" -b "$deck.sp") > "$dir/$deck.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] || grep -q -i -E '^[[:space:]]*error|stepping|transient op' "$dir/$deck.log"; then
    echo "ngspice exit $rc, an error or a stepped operating point in $dir/$deck.log"
    return 1
  fi
  for name in "$@"; do
    value=$(awk -v name=$name '$1 == "RESULT" && $2 == name { print $3; n++ } END { if (n != 1) exit 1 }' "$dir/$deck.log")
    if [ $? -ne 0 ] || ! [[ "$value" =~ $number ]]; then
      echo "$name missing or unparsed in $dir/$deck.log"
      return 1
    fi
    echo "$name $value"
  done
}

# deck DIR NAME CELL_FORM MODELS TEMP VDD_NODE_VOLTS VSS_NODE_VOLTS ANALYSES:
# one instance with each rail on a source of its own.
deck() {
  local dir=$1 name=$2 sub=$3 set=$4 temp=$5 vdd=$6 vss=$7 analyses=$8 lines
  lines=$(instance xdut $sub nvdd nvss $vdd $vss "$dir/${sub##*_}.sp") || return 1
  cat > "$dir/$name.sp" <<DECK
* $sub, $name, written by scripts/decap_cells.sh
.include $models/7nm_$set.pm
.include ${sub##*_}.sp
.temp $temp
.options abstol=1e-10 vntol=1e-9 reltol=1e-6
vdd nvdd 0 dc $vdd ac 1
vss nvss 0 dc $vss
$lines
.control
$analyses
quit
.endc
.end
DECK
}

status=0
for cell in $cells; do
  vt=${cell##*_}
  case $vt in
    R|L|SL) ;;
    *) fail "$cell: no threshold suffix R, L or SL" ;;
  esac
  dir=$out/$cell
  mkdir -p "$dir"
  echo "osdi $osdi" > "$dir/.spiceinit"
  for form in layout schematic; do
    ext=sp
    [ $form = schematic ] && ext=cdl
    file=$netlists/asap7sc7p5t_28_$vt.$ext
    [ -r "$file" ] || fail "missing netlist $file"
    extract "$file" "$cell" $form > "$dir/$form.sp"
    grep -q -i "^\.subckt ${cell}_$form " "$dir/$form.sp" || fail "$cell: not in $file"
    grep -q '^N' "$dir/$form.sp" || fail "$cell: no transistor in $file"
  done
  while read -r label set volts temp; do
    read -r fins estimate <<< "$(estimate "$dir/schematic.sp" "$models/7nm_$set.pm")"
    [[ "$fins" =~ ^[0-9]+$ && "$estimate" =~ $number ]] || fail "$cell: fins or model parameters unparsed"
    # LEAKAGE
    # A transistor's current is exact only where its channel's rail is at
    # ground: elsewhere the model's near-zero source and drain resistances
    # round it by a few 0.1 pA, the size of the leakage itself. The decks
    # therefore hold VDD at ground and VSS at minus the supply, and read
    # the leakage as the current into VDD, where the p-channel transistors
    # carry all of it. The n-channel ones, away from ground, still add
    # that rounding to each node's current sum, so the current tolerance is
    # set above it (abstol 0.1 nA) and the voltage tolerances tightened;
    # the leakage was seen not to change with either.
    analyses="op
let leak = -i(vdd)
echo RESULT leak_a \$&leak
ac lin 1 $freq $freq
let cap = imag(-i(vdd)) / (2 * pi * $freq)
echo RESULT cap_f \$&cap
ac lin 1 $freq_low $freq_low
let cap_low = imag(-i(vdd)) / (2 * pi * $freq_low)
echo RESULT cap_low_f \$&cap_low"
    declare -A r=()
    problem=
    for form in layout schematic; do
      if ! deck "$dir" ${label}_$form ${cell}_$form $set $temp 0 -$volts "$analyses"; then
        problem="$form ports or transistors unparsed"
        break
      fi
      lines=$(run "$dir" ${label}_$form leak_a cap_f cap_low_f) || { problem=$lines; break; }
      while read -r name value; do r[$form.$name]=$value; done <<< "$lines"
    done
    if [ -n "$problem" ]; then
      echo "decap cells: $cell $label: $problem FAIL" >&2
      status=1
      continue
    fi
    # Ranges: capacitance and leakage positive; the transistors'
    # capacitance between half and once the oxide estimate (inversion
    # charge stays below the oxide's); the layout's at least the
    # transistors'.
    row=$(awk -v cell=$cell -v vt=$vt -v label=$label -v set=$set -v volts=$volts -v temp=$temp \
      -v fins=$fins -v est=$estimate -v cl=${r[layout.cap_f]} -v clow=${r[layout.cap_low_f]} \
      -v cs=${r[schematic.cap_f]} -v il=${r[layout.leak_a]} -v is=${r[schematic.leak_a]} 'BEGIN {
        cl *= 1e15; cs *= 1e15; clow *= 1e15; il *= 1e9; is *= 1e9
        if (cl <= 0 || cs <= 0 || il <= 0 || is <= 0) { print "capacitance or leakage not positive"; exit 1 }
        if (cs < 0.5 * est || cs > est) { printf "transistor capacitance %.4f fF against estimate %.4f fF\n", cs, est; exit 1 }
        if (cl < cs) { printf "layout capacitance %.4f fF below the transistors %.4f fF\n", cl, cs; exit 1 }
        printf "%s,%s,%s,%s,%.2f,%s,%d,%.4f,%.4f,%.4f,%.4f,%.6f,%.6f,%.6f\n",
          cell, vt, label, set, volts, temp, fins, cl, clow, cs, est, il, il * volts, is }')
    if [ $? -ne 0 ]; then
      echo "decap cells: $cell $label: $row FAIL" >&2
      status=1
      continue
    fi
    echo "$row" >> "$rows"
  done <<< "$corners"
done

{
  echo "# generated by scripts/decap_cells.sh with $("$ngspice" -v 2>&1 | grep -o -m1 'ngspice-[0-9]*') and the ASAP7 kit's BSIM-CMG models; cap_ff from the extracted netlist and cap_transistors_ff from the schematic netlist, by AC at $freq Hz (cap_100mhz_ff at $freq_low Hz); leak_na and leak_nw from the operating point of the extracted netlist, leak_transistors_na of the schematic, VDD to VSS"
  echo "cell,vt,corner,models,vdd_v,temp_c,fins,cap_ff,cap_100mhz_ff,cap_transistors_ff,cap_estimate_ff,leak_na,leak_nw,leak_transistors_na"
  cat "$rows"
} > "$csv"
rm -f "$rows"
if [ $status -ne 0 ]; then
  echo "decap cells: FAIL, see the lines above" >&2
  exit 1
fi
echo "decap cells: $(($(wc -l < "$csv") - 2)) rows in $csv PASS"
