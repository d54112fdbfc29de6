#!/usr/bin/env bash
# Self-tests of the project checks: each passes its good input and rejects a damaged one
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
project="$(cd "$here/../.." && pwd)"
work="${CHECK_WORK:-$project/build/checks}/self_test"
pnr="${PNR_EXE:-openroad}"
timer="${TIMING_EXE:-${PNR_EXE:-sta}}"
passed=0
failed=0

# Runs a command that must pass, or fail with the given item in its output
expect() {
  local name="$1" want="$2"
  shift 2
  local log="$work/$name.log"
  timeout 900 bash -c '"$@"' run "$@" > "$log" 2>&1
  local status=$?
  local verdict=ok
  if [ "$want" = pass ]; then
    [ $status -eq 0 ] || verdict="exit $status on a good input"
  else
    if [ $status -ne 1 ]; then
      verdict="exit $status, expected 1"
    elif ! grep -q -- "$want" "$log"; then
      verdict="no '$want' in the output"
    fi
  fi
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $verdict (log $log)"
  fi
}

rm -rf "$work"
mkdir -p "$work/mini"
export SIM="${SIM:-}"

# Stand-ins of the tile and the top: placed and routed DEFs, netlists and parasitics
# The trunk hook is passed as the flow passes it, so the stand-in trunks are routed
# like the real ones.
trunk_routing="${TRUNK_ROUTING_TCL:-$project/tools/trunk_routing.tcl}"
for level in tile top; do
  if ! MINI_OUT="$work/mini" TRUNK_ROUTING_TCL="$trunk_routing" "$pnr" -threads 4 -exit -no_init "$here/make_mini_$level.tcl" \
       > "$work/make_mini_$level.log" 2>&1; then
    echo "cannot build the $level stand-in (log $work/make_mini_$level.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mini="$work/mini"
export here project work pnr timer mini

# Timing views of the stand-in tile at the two corners, written as the flow
# writes the tile's
platform="$FLOW_HOME/platforms/ihp-sg13g2"
sram_lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
for corner in slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C; do
  IFS=: read -r name cells macros <<< "$corner"
  if ! ABSTRACT_ODB="$mini/routed.odb" ABSTRACT_SPEF="$mini/routed.spef" ABSTRACT_CORNER="$name" \
       ABSTRACT_LIB="$mini/correlator_tile_$name.lib" DESIGN_NAME=correlator_tile PLATFORM_DIR="$platform" \
       ABSTRACT_LIBS="$platform/lib/sg13g2_stdcell_$cells.lib $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib \
         $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macros.lib" FLOW_SDC="$project/constraints/correlator_tile.sdc" \
       "$pnr" -exit -no_init "$project/flow/scripts/abstract.tcl" > "$work/tile_view_$name.log" 2>&1; then
    echo "cannot write the $name view of the tile stand-in (log $work/tile_view_$name.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Floorplan check
floorplan() {
  CHECK_LEVEL=correlator_tile CHECK_DEF="$1" CHECK_SETTINGS="${2:-$here/mini_tile_targets.tcl}" \
    "$pnr" -exit -no_init "$project/scripts/check_floorplan.tcl"
}
export -f floorplan
expect floorplan_placed pass floorplan "$mini/placed.def"
expect floorplan_routed pass floorplan "$mini/routed.def"
expect floorplan_utilization "FAIL utilization" floorplan "$mini/routed.def" "$project/scripts/targets/correlator_tile.tcl"
for damage in pins:pins orientation:macros:RM_IHPSG13_1P_256x64 keepout:keepout scan_flop:scan:flops \
              chain:scan:chain2 layers:layers; do
  name="${damage%%:*}"
  item="${damage#*:}"
  GOOD_DEF="$mini/placed.def" BAD_DEF="$work/$name.def" DAMAGE="$name" \
    "$pnr" -exit -no_init "$here/damage_floorplan.tcl" > "$work/damage_$name.log" 2>&1
  expect "floorplan_$name" "FAIL $item" floorplan "$work/$name.def"
done

# The same at the top, with a tile moved into its channel and a sample pin on the south edge
for damage in tile_channel:tiles sample_pin:pins; do
  name="${damage%%:*}"
  item="${damage#*:}"
  GOOD_DEF="$mini/top_placed.def" BAD_DEF="$work/$name.def" DAMAGE="$name" DAMAGE_LEFS="$mini/correlator_tile.lef \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
    "$pnr" -exit -no_init "$here/damage_floorplan.tcl" > "$work/damage_$name.log" 2>&1
  expect "floorplan_top_$name" "FAIL $item" env CHECK_LEVEL=tracker CHECK_DEF="$work/$name.def" \
    TILE_LEF="$mini/correlator_tile.lef" "$pnr" -exit -no_init "$project/scripts/check_floorplan.tcl"
done

# The stand-in top's divider gate takes its test enable from test_mode, as
# every gate did up to release 1.2.1, so the check must find it off scan_en.
expect floorplan_top_gate_enable "FAIL scan:gates" env CHECK_LEVEL=tracker CHECK_DEF="$mini/top_placed.def" \
  TILE_LEF="$mini/correlator_tile.lef" "$pnr" -exit -no_init "$project/scripts/check_floorplan.tcl"

# Clock route report, with the trunk rule taken off the root net
clock_route() {
  CHECK_LEVEL=correlator_tile CHECK_DEF="$1" "$pnr" -exit -no_init "$project/scripts/clock_route_report.tcl"
}
export -f clock_route
expect clock_route pass clock_route "$mini/routed.def"
sed 's/ + NONDEFAULTRULE clock_trunk//' "$mini/routed.def" > "$work/narrow_trunk.def"
expect clock_route_narrow "FAIL trunk:segments" clock_route "$work/narrow_trunk.def"

# The same with a blockage 0.3 um beside the clk trunk, and with a 1.26 um
# TopMetal1 hop or a 6 um Metal3 piece added to clock_trunk at the first pin
# that it reaches through Via1. The old allowance of 15 um on any layer passed
# both pieces as pin access.
GOOD_DEF="$mini/routed.def" BAD_DEF="$work/trunk_spacing.def" DAMAGE_NET=clk \
  "$pnr" -exit -no_init "$here/damage_trunk.tcl" > "$work/damage_trunk_spacing.log" 2>&1
expect clock_route_spacing "FAIL trunk:spacing .*clk Metal[45] .*obstruction" clock_route "$work/trunk_spacing.def"
add_piece() {
  awk -v piece="$1" '
    FNR == NR {
      if ($1 == "-") net = $2
      if (net == "clock_trunk" && x == "" && match($0, /\( [0-9]+ [0-9]+ \) Via1_/)) {
        split(substr($0, RSTART + 2, RLENGTH), point, " ")
        x = point[1]
        y = point[2]
      }
      next
    }
    { print }
    $1 == "-" { net = $2 }
    net == "clock_trunk" && $1 == "+" && $2 == "ROUTED" {
      if (piece == "hop") printf "      NEW TopMetal1 ( %d %d ) ( * %d )\n", x, y, y + 1260
      if (piece == "long") printf "      NEW Metal3 ( %d %d ) ( %d * )\n", x, y, x + 6000
    }' "$mini/routed.def" "$mini/routed.def"
}
add_piece hop > "$work/trunk_hop.def"
add_piece long > "$work/trunk_long_access.def"
expect clock_route_access_layer "FAIL trunk:segments .*clock_trunk TopMetal1 width 1.64 length 1.26" \
  clock_route "$work/trunk_hop.def"
expect clock_route_access_length "FAIL trunk:segments .*clock_trunk Metal3 width 0.20 length 6.00" \
  clock_route "$work/trunk_long_access.def"

# The same at the top, whose clock_root trunk runs from the clk pin to the
# spine buffer at mid-height: its longest wire moved to Metal3, and apart from
# that drawn at default width. Were there no such wire, both copies would
# equal the good DEF and both expectations would fail.
clock_route_top() {
  CHECK_LEVEL=tracker CHECK_DEF="$1" TILE_LEF="$mini/correlator_tile.lef" \
    "$pnr" -exit -no_init "$project/scripts/clock_route_report.tcl"
}
export -f clock_route_top
expect clock_route_top pass clock_route_top "$mini/top_routed.def"
trunk_wire=$(awk '
  $1 == "-" { trunk = ($2 == "clock_root") }
  trunk && $1 == "NEW" && $2 ~ /^Metal[45]$/ && $3 == "(" && $7 == "(" && NF == 10 {
    span = ($8 == "*") ? $9 - $5 : $8 - $4
    if (span < 0) span = -span
    if (span > longest) { longest = span; line = NR }
  }
  END { print line }' "$mini/top_routed.def")
awk -v line="$trunk_wire" 'NR == line { sub(/Metal[45]/, "Metal3") } { print }' "$mini/top_routed.def" \
  > "$work/top_metal3_trunk.def"
awk -v line="$trunk_wire" 'NR == line { sub(/Metal[45]/, "& TAPER") } { print }' "$mini/top_routed.def" \
  > "$work/top_narrow_trunk.def"
expect clock_route_top_metal3 "FAIL trunk:segments .*clock_root Metal3 .*off Metal4 Metal5" \
  clock_route_top "$work/top_metal3_trunk.def"
expect clock_route_top_narrow "FAIL trunk:segments .*clock_root Metal[45] width 0.20 .*below double width" \
  clock_route_top "$work/top_narrow_trunk.def"

# Scan shift, against a stitch report that claims one flop too many
printf 'chain %d clocks {clk} length 2\n' 0 1 2 3 > "$work/chains.txt"
sed 's/^chain 0 clocks {clk} length 2$/chain 0 clocks {clk} length 3/' "$work/chains.txt" > "$work/long_chain.txt"
shift_sim() {
  CHECK_WORK="$work" NETLIST="$mini/routed.v" SCAN_REPORT="$1" "$project/scripts/scan_shift_sim" correlator_tile
}
export -f shift_sim
expect scan_shift pass shift_sim "$work/chains.txt"
printf 'chain %d clocks {clk} length 1\n' 4 5 6 7 > "$work/top_chains.txt"
expect scan_shift_top pass env CHECK_WORK="$work" NETLIST="$mini/top_routed.v" TILE_NETLIST="$mini/routed.v" \
  SCAN_REPORT="$work/top_chains.txt" TILE_SCAN_REPORT="$work/chains.txt" "$project/scripts/scan_shift_sim" tracker
expect scan_shift_long "scan_shift: [0-9]* of" shift_sim "$work/long_chain.txt"

# Scan capture through the stand-in top's divider gate with its test enable on
# scan_en, then on test_mode as up to release 1.2.1, then with the enable tied
# to rst_n, which the tester holds high, and with a stitch report that swaps
# the AXI and sample flops
printf 'chain %d clocks {clk} length 2\n  u_flop%d\n  u_flop%d\n' 0 0 1 1 2 3 2 4 5 3 6 7 > "$work/tile_flops.txt"
printf 'chain %d clocks {%s} length 1\n  u_%s_flop\n' 4 clk core 5 clk irq 6 axi_clk axi 7 sample_clk sample \
  > "$work/top_flops.txt"
sed 's/\.SCE(test_mode)/.SCE(enable_tree)/' "$mini/top_routed.v" > "$work/gated_top.v"
sed 's/\.GATE(scan_out\[4\])/.GATE(rst_n)/' "$work/gated_top.v" > "$work/stuck_top.v"
sed 's/u_axi_flop/u_swap_flop/; s/u_sample_flop/u_axi_flop/; s/u_swap_flop/u_sample_flop/' "$work/top_flops.txt" \
  > "$work/swapped_flops.txt"
capture_sim() {
  CHECK_WORK="$work/$2" CAPTURE_GATES=divider:u_clock_divider_u_gate_u_cell CAPTURE_TRIALS=8 NETLIST="$1" \
    TILE_NETLIST="$mini/routed.v" SCAN_REPORT="${3:-$work/top_flops.txt}" TILE_SCAN_REPORT="$work/tile_flops.txt" \
    "$project/scripts/scan_capture_sim" tracker
}
export -f capture_sim
expect scan_capture pass capture_sim "$work/gated_top.v" gated
expect scan_capture_open "enable 0: FAIL, 1 of 1 flops did not hold" capture_sim "$mini/top_routed.v" open
expect scan_capture_stuck "enable 0: FAIL, no pattern" capture_sim "$work/stuck_top.v" stuck
expect scan_capture_order "u_axi_flop holds . after the load" capture_sim "$work/gated_top.v" order \
  "$work/swapped_flops.txt"

# Reset check, on a copy of the RTL whose clock divider has lost its reset
cp -r "$project/rtl" "$work/rtl"
sed -i "s/      enable <= 1'b0;/      enable <= enable;/" "$work/rtl/clock_divider.sv"
reset_check() {
  CHECK_WORK="$work" RTL_DIR="$1" "$project/scripts/reset_xcheck" tracker rtl
}
export -f reset_check
expect reset_xcheck pass reset_check "$project/rtl"
expect reset_xcheck_divider "unknown control output" reset_check "$work/rtl"

# Reset crossings of the stand-in top, then with its read data taken straight
# from the core synchronizer, once unlisted and once listed, and with an
# exception that matches nothing
sed 's/read_data <= alive ? /read_data <= core_synced_n ? /' "$here/mini_crossing.sv" > "$work/mini_crossing.sv"
sed "s#tests/checks/mini_crossing.sv#$work/mini_crossing.sv#" "$here/mini_crossing.json" > "$work/mini_crossing.json"
: > "$work/no_exceptions.txt"
echo 'u_core_reset.rst_out_n read_data[0],read_data[1],read_data[2],read_data[3],u_alive_sync.first_stage stand-in' \
  > "$work/listed_sync.txt"
echo 'u_core_reset.first_stage read_data[0],read_data[1] stand-in' > "$work/stale.txt"
crossings() {
  CHECK_WORK="$work" DESIGN_JSON="$1" CROSSING_EXCEPTIONS="$2" RTL_DIR="${3:-$project/rtl}" \
    "$project/scripts/reset_crossings"
}
export -f crossings
expect reset_crossings_mini pass crossings "$here/mini_crossing.json" "$work/no_exceptions.txt"
expect reset_crossings_mini_sync "FAIL u_core_reset.rst_out_n (core_synced_n) -> 5 " \
  crossings "$work/mini_crossing.json" "$work/no_exceptions.txt"
expect reset_crossings_mini_listed pass crossings "$work/mini_crossing.json" "$work/listed_sync.txt"
expect reset_crossings_mini_stale "FAIL exception u_core_reset.first_stage" \
  crossings "$here/mini_crossing.json" "$work/stale.txt"

# The same on the top's RTL, on release 1.3's RTL, whose AXI slave samples
# core_alive and read_done straight from the core reset, on a copy whose read
# response takes the interrupt flag, with read_bank's exception taken out, and
# on a missing folder
exceptions="$project/scripts/targets/reset_crossings.txt"
mkdir -p "$work/release_1_3" "$work/crossing_rtl"
git -C "$project" archive 0d7de3252cd1ee3410dfa69dc82516675fd4676c rtl design.json | tar -x -C "$work/release_1_3"
cp -r "$project/rtl/." "$work/crossing_rtl"
sed -i 's/axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;/axi_rresp <= {2{irq}};/' \
  "$work/crossing_rtl/axi_slave.sv"
grep -v '^u_result_store.read_bank ' "$exceptions" > "$work/unlisted_bank.txt"
design="$project/design.json"
expect reset_crossings pass crossings "$design" "$exceptions" "${CROSSINGS_RTL:-$project/rtl}"
expect reset_crossings_release_1_3 "FAIL u_core_reset.rst_out_n (core_alive" \
  crossings "$work/release_1_3/design.json" "$exceptions" "$work/release_1_3/rtl"
expect reset_crossings_irq "FAIL u_result_store.irq (irq) -> 3 " crossings "$design" "$exceptions" "$work/crossing_rtl"
expect reset_crossings_unlisted "FAIL u_result_store.read_bank " crossings "$design" "$work/unlisted_bank.txt"
expect reset_crossings_missing "cannot read the RTL folder" crossings "$design" "$exceptions" "$work/no_rtl"

# Flat timing of four stand-in tiles, then with 6 ns of source latency added,
# then with only the first net of the top's parasitics
cp "$here/mini_top.sdc" "$work/late_clock.sdc"
echo 'set_clock_latency -source 6.0 [get_clocks clk]' >> "$work/late_clock.sdc"
flat() {
  CHECK_PROJECT="$project" FLAT_TOP_NETLIST="$mini/top_routed.v" FLAT_BLOCK_NETLIST="$mini/routed.v" \
    FLAT_TOP_SPEF="${2:-$mini/top_routed.spef}" FLAT_BLOCK_SPEF="$mini/routed.spef" FLAT_SDC="$1" \
    "$timer" -exit -no_init "$project/scripts/flat_timing.tcl"
}
export -f flat
expect flat_timing pass flat "$here/mini_top.sdc"
expect flat_timing_late "FAIL insertion" flat "$work/late_clock.sdc"
awk '{ print } /^\*END/ { exit }' "$mini/top_routed.spef" > "$work/first_net.spef"
expect flat_timing_unannotated "FAIL parasitics" flat "$here/mini_top.sdc" "$work/first_net.spef"

# Clock skew report of both stand-ins, then the top with the tree buffer behind
# its divider gate swapped for a delay cell, with only the first net of its
# parasitics, and with no parasitics at all
clock_skew() {
  CHECK_LEVEL=correlator_tile CHECK_DEF="$mini/routed.def" CLOCK_SKEW_SPEF="$mini/routed.spef" \
    "$pnr" -exit -no_init "$project/scripts/clock_skew_report.tcl"
}
clock_skew_top() {
  CHECK_LEVEL=tracker CHECK_DEF="$1" TILE_LEF="$mini/correlator_tile.lef" CLOCK_SKEW_SPEF="${2:-$mini/top_routed.spef}" \
    CLOCK_SKEW_SDC="$here/mini_top.sdc" CHECK_PROJECT="$project" \
    "$pnr" -exit -no_init "$project/scripts/clock_skew_report.tcl"
}
export -f clock_skew clock_skew_top
expect clock_skew pass clock_skew
expect clock_skew_top pass clock_skew_top "$mini/top_routed.def"
sed 's/^    - u_axi_tree sg13g2_buf_4 /    - u_axi_tree sg13g2_dlygate4sd3_1 /' "$mini/top_routed.def" > "$work/late_branch.def"
expect clock_skew_late_branch "FAIL slow:u_clock_divider_u_gate_u_cell" clock_skew_top "$work/late_branch.def"
expect clock_skew_unannotated "FAIL slow:parasitics" clock_skew_top "$mini/top_routed.def" "$work/first_net.spef"
expect clock_skew_no_parasitics "FAIL slow could not run" clock_skew_top "$mini/top_routed.def" "$work/missing.spef"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
