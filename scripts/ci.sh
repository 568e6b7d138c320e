#!/usr/bin/env bash
# Runs the landing checks and ends with a count of passes and fails.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@"
  record "$name" $?
}

mkdir -p build/ci
rm -f build/ci/*.status

# Sign-off runs whose benches run go through scripts/bench_run.sh, which
# makes a run once more when its only fault is a bench refused as it starts
# ("Text file busy"), and keeps the first run's log.
bench_run() {
  bash scripts/bench_run.sh "$@"
}

# The end of a bench run's log, after the first run's verdict where it was
# made twice.
bench_show() {
  local name=$1
  if [ -f build/ci/$name.first.log ]; then
    head -n 5 build/ci/$name.log
    echo "..."
  fi
  tail -n 20 build/ci/$name.log
}

# FUNCTION
# Sign-off's function checks of both levels, each through its configuration
# of the 1.35168 GHz grade, run beside the flow, each on five cores, and are
# collected at the end. The tile's run adds its fault cases, the mutants of
# the symmetric saturation. The configurations of the 1.2288 GHz grade run
# lock, design and bench after them, on the same cores: coverage, mutants
# and fault cases run once, since both grades hold the same RTL, benches and
# fault patches, and their benches differ only in the clock period they are
# given.
function_checks="lock,design,bench,coverage,mutants"
grade_checks="lock,design,bench"
{
  bench_run bowhead_rse_function signoff/bowhead_rse-1g35.toml --only "$function_checks" -j 5
  echo $? > build/ci/bowhead_rse_function.status
  bench_run bowhead_rse_1g23_function signoff/bowhead_rse.toml --only "$grade_checks" -j 5
  echo $? > build/ci/bowhead_rse_1g23_function.status
} &
top_function=$!
{
  bench_run rse_tile_function signoff/rse_tile-1g35.toml --only "$function_checks,faults" -j 5
  echo $? > build/ci/rse_tile_function.status
  bench_run rse_tile_1g23_function signoff/rse_tile.toml --only "$grade_checks" -j 5
  echo $? > build/ci/rse_tile_1g23_function.status
} &
tile_function=$!

# The rerun rule's own cases: only a report whose every unmet item is a
# refused bench may be run again.
step bench-race-cases make check-bench-race

step model-check make model-check
step clock-stop-check make clock-stop-check
step clock-stop-faults make -j4 clock-stop-faults

# EARLIER RELEASES
# The first step of make release-1.2: the worktree of release 1.2's
# sign-off commit, at the folder and commit that release.mk names.
release_tree=$(make -s --no-print-directory --eval='release-tree: ; @echo $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)' release-tree)
step release-1.2-tree bash scripts/release_tree.sh $release_tree
# Release 1.3's RTL, model and benches against release 1.2's with its patch.
step release-1.2-sources make release-1.2-sources

# TILE THROUGH GLOBAL PLACEMENT
# The build folder of the layout, as the Makefile and the configurations of
# both grades name it. The early checks of both grades read the same placed
# tile and synthesized top, each grade with its own functional constraints.
build=build/1g35
step tile-place make rse_tile-place THREADS=4
step tile-equivalence make rse_tile-equivalence-place THREADS=4
step tile-targets make rse_tile-targets
step tile-early signoff run signoff/rse_tile-1g35.toml --early $build/rse_tile/2_place.def -j 4 --out build/ci/rse_tile_early
step tile-1g23-early signoff run signoff/rse_tile.toml --early $build/rse_tile/2_place.def -j 4 --out build/ci/rse_tile_1g23_early

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
# The top's synthesis and its sign-off read the tile's abstract and its
# timing views at every corner, so the tile is taken to its views first;
# the views' corner check runs there, and then on its damaged inputs.
step tile-views make rse_tile-views THREADS=4
step view-corner-cases make check-view-corners
step top-synthesis make bowhead_rse-synthesis THREADS=4
step top-early signoff run signoff/bowhead_rse-1g35.toml --early $build/bowhead_rse/synth/netlist.v -j 4 --out build/ci/bowhead_rse_early
step top-1g23-early signoff run signoff/bowhead_rse.toml --early $build/bowhead_rse/synth/netlist.v -j 4 --out build/ci/bowhead_rse_1g23_early

# A run whose status file is missing did not finish, and fails.
collect() {
  local name=$1
  local run=$2
  local status
  status=$(cat build/ci/$run.status 2>/dev/null || echo 1)
  bench_show $run
  record "$name" "$status"
}

wait "$top_function"
collect top-function bowhead_rse_function
collect top-1g23-function bowhead_rse_1g23_function
wait "$tile_function"
collect tile-function rse_tile_function
collect tile-1g23-function rse_tile_1g23_function

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
