#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

project="$(cd "$(dirname "$0")/.." && pwd)"
cd "$project"
build="${BUILD:-$project/build}"
out="$build/ci"
mkdir -p "$out"

passed=0
failed=0
failed_steps=()

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  echo "== $name"
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 3 "$log"
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "$name failed (exit $status, log $log)"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# A step passes only on a sign-off verdict line of PASS, PARTIAL or OPEN. A run
# without a verdict, or with FAIL or ERROR, fails the step.
verdict() {
  local log="$1"
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

# Sign-off checks of the RTL
step bench verdict "$out/bench.verdict" \
  signoff run signoff/tracker.toml --only lock,design,bench,coverage,mutants --out "$build/signoff-ci/bench"

# Self-tests of the project's checks
step check_self_tests env PNR_EXE="${PNR_EXE:-}" SIM="${SIM:-}" tests/checks/run.sh

# Setup pacing with the monitors bound into the RTL
step pacing_checks make pacing-checks

# The testbench on a two-lane copy of the RTL
step two_lane_checks make two-lane-checks

# Tile through placement
step tile_place make tile-place
step placement_checks make tile-placement-checks
step equivalence make tile-equivalence
step floorplan_targets env PNR_EXE="${PNR_EXE:-}" scripts/run_checks.sh correlator_tile placed
step tile_early verdict "$out/tile_early.verdict" \
  signoff run signoff/correlator_tile.toml --early "$build/correlator_tile/placed.def" --out "$build/signoff-ci/tile_early"

# Top on its synthesized netlist, after the tile's views
step tile_views make tile
step top_synthesis make top-synth
step top_early verdict "$out/top_early.verdict" \
  signoff run signoff/tracker.toml --early "$build/tracker/synth.v" --out "$build/signoff-ci/top_early"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
  exit 1
fi
