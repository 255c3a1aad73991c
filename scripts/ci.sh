#!/bin/sh
# Usage: scripts/ci.sh (from the project root; make ci calls it)
set -u
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($(($(date +%s) - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

lane_results=build/flow/ime_lane/results/asap7/ime_lane/base
top_results=build/flow/ime_top/results/asap7/ime_top/base

# MODEL AND FOUR-STATE RESET
step model_tests python3 -m pytest -q model
step four_state env FOUR_STATE_BUILD="$PWD/$out/four_state" sh tests/four_state/run.sh

# FUNCTION
step signoff_lane_function signoff run signoff/ime_lane.toml --only lock,design,bench --out "$out/signoff_lane_function"
step signoff_top_function signoff run signoff/ime_top.toml --only lock,design,bench,mutants --out "$out/signoff_top_function"

# LANE THROUGH PLACEMENT
step lane_flow make lane-floorplan lane-place NUM_CORES=8
step lane_floorplan_check make lane-check
step lane_placed_check sh scripts/check_placed.sh ime_lane "$lane_results/3_place.odb" "$out/lane_placed_check.report"
step lane_early signoff run signoff/ime_lane.toml --early "$lane_results/3_place.odb" --out "$out/signoff_lane_early"

# TOP SYNTHESIS
# The top reads the lane's timing views, written here from its placement.
step lane_views make lane-abstract NUM_CORES=8
step top_synth make top-synth NUM_CORES=8
step top_early signoff run signoff/ime_top.toml --early "$top_results/1_2_yosys.v" --out "$out/signoff_top_early"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
