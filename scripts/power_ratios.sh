#!/usr/bin/env bash
# "models FOLDER PLATFORM_DIR" writes the cell models of the gate-level runs;
# "ratios FOLDER" judges the three runs' standard-cell power.
set -u

# CELL MODELS
# The kit models its cells in RVT only. The LVT and SLVT cells behave alike
# and get renamed copies. Each file repeats the same primitives, so they are
# kept once, and the project's own model replaces the clock gate's.
models() {
  local folder=$1
  local kit=$2/verilog/stdcell
  mkdir -p "$folder"
  awk '/^primitive /{keep=1} keep{print} /^endprimitive/{keep=0}' "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$folder/primitives.v"
  for group in AO INVBUF OA SEQ SIMPLE; do
    awk '/^primitive /{skip=1} /^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^end(primitive|module)/{skip=0}' \
      "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v > "$folder/cells_${group}_R.v"
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$folder/cells_${group}_R.v" > "$folder/cells_${group}_$vt.v"
    done
  done
  for vt in R L SL; do
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $cell $vt
    done
  done > "$folder/physical.v"
}

# RATIOS
# Each run's window must be the same in the RTL and the gate-level runs,
# and neither may report an error before its end.
ratios() {
  local folder=$1
  local status=0
  declare -A power
  for run in workload idle partial; do
    local rtl=$folder/${run}_rtl.log
    local gates=$folder/${run}_gates.log
    local result=$folder/$run.power
    local window
    window=$(grep -E '^FIGURE power_(from|to)_ns' "$rtl" 2>/dev/null)
    if [ -z "$window" ] || [ "$window" != "$(grep -E '^FIGURE power_(from|to)_ns' "$gates" 2>/dev/null)" ]; then
      echo "power ratios: $run power window missing or different on the netlists FAIL"
      return 1
    fi
    if grep -q -E '^(ERROR|BENCH FAIL)' "$rtl" "$gates"; then
      echo "power ratios: $run bench reports errors FAIL"
      return 1
    fi
    if ! read -r name cells macros annotated < "$result" || [ "$name" != "$run" ]; then
      echo "power ratios: $run power not measured FAIL"
      return 1
    fi
    power[$run]=$cells
    printf 'power ratios: %-8s window %s to %s ns, standard cells %.3f mW (memories %.3f mW, %.1f%% of cell outputs annotated)\n' \
      "$run" $(echo "$window" | awk '{print $3}') "$cells" "$macros" "$annotated"
  done
  for pair in idle:15 partial:35; do
    local run=${pair%:*}
    local limit=${pair#*:}
    local verdict
    verdict=$(awk -v part="${power[$run]}" -v full="${power[workload]}" -v limit="$limit" 'BEGIN {
      if (full <= 0) { print "FAIL full load not positive"; exit }
      ratio = 100 * part / full
      printf "%.1f%% of full load (limit %d%%) %s", ratio, limit, ratio <= limit ? "PASS" : "FAIL" }')
    echo "power ratios: $run $verdict"
    case $verdict in
      *PASS) ;;
      *) status=1 ;;
    esac
  done
  return $status
}

"$@"
