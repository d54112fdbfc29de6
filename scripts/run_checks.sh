#!/usr/bin/env bash
# Project checks of one level beside the sign-off command
set -uo pipefail

project="$(cd "$(dirname "$0")/.." && pwd)"
level="${1:-}"
stage="${2:-final}"
build="${BUILD:-$project/build}"
pnr="${PNR_EXE:-openroad}"
timer="${TIMING_EXE:-${PNR_EXE:-sta}}"
limit="${CHECK_TIMEOUT:-1800}"
export BUILD="$build"

case "$level" in
  correlator_tile|tracker) ;;
  *) echo "usage: run_checks.sh correlator_tile|tracker [final|placed]"; exit 2 ;;
esac
case "$stage" in
  final|placed) ;;
  *) echo "unknown stage $stage"; exit 2 ;;
esac

passed=0
failed=0
failed_names=()
logs="${CHECK_WORK:-$build/checks}"
mkdir -p "$logs"

run() {
  local name="$1"
  shift
  local log="$logs/$level.$name.log"
  echo "== $name"
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)|: (PASS|FAIL)|passed, .* failed" "$log"
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    [ $status -eq 124 ] && echo "$name timed out after $limit s"
    echo "$name failed (exit $status, log $log)"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
}

export CHECK_LEVEL="$level"

if [ "$level" = tracker ]; then
  variant="${TOP_VARIANT:-base}"
  export SCAN_REPORT="${SCAN_REPORT:-$build/tracker/reports/ihp-sg13g2/tracker/$variant/scan_chains.txt}"
  export CLOCK_SKEW_SPEF="${CLOCK_SKEW_SPEF:-$build/tracker/results/ihp-sg13g2/tracker/$variant/6_final.spef}"
  export FLAT_TOP_SPEF="${FLAT_TOP_SPEF:-$build/tracker/results/ihp-sg13g2/tracker/$variant/6_final.spef}"
fi
export TILE_LEF="${TILE_LEF:-$build/correlator_tile/correlator_tile.lef}"

if [ "$stage" = placed ]; then
  export CHECK_DEF="$build/$level/placed.def"
  run floorplan "$pnr" -exit -no_init "$project/scripts/check_floorplan.tcl"
else
  export CHECK_DEF="$build/$level/final.def"
  run floorplan "$pnr" -exit -no_init "$project/scripts/check_floorplan.tcl"
  run clock_route "$pnr" -exit -no_init "$project/scripts/clock_route_report.tcl"
  run clock_skew "$pnr" -exit -no_init "$project/scripts/clock_skew_report.tcl"
  run scan_shift "$project/scripts/scan_shift_sim" "$level"
  run scan_capture "$project/scripts/scan_capture_sim" "$level"
  run reset_rtl "$project/scripts/reset_xcheck" "$level" rtl
  if [ "$level" = tracker ]; then
    run reset_crossings "$project/scripts/reset_crossings"
  fi
  run reset_netlist "$project/scripts/reset_xcheck" "$level" netlist
  if [ "$level" = tracker ]; then
    run flat_timing "$timer" -exit -no_init "$project/scripts/flat_timing.tcl"
  fi
fi

[ $failed -eq 0 ] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
