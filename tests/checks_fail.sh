#!/usr/bin/env bash
# Own checks on bad and missing inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases
checks=scripts/checks
work=$root/build/checks/selftest
rm -rf "$work"
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
missing=$work/missing
failed=0
count=0

# The command must fail and print the message.
expect_fail() {
  local name=$1 message=$2
  shift 2
  count=$((count + 1))
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name passed, see $work/$name.log"
    failed=$((failed + 1))
  elif ! grep -qF -- "$message" "$work/$name.log"; then
    echo "FAIL  $name failed without '$message', see $work/$name.log"
    failed=$((failed + 1))
  else
    echo "ok    $name: $(grep -m1 -F -- "$message" "$work/$name.log")"
  fi
}

# The command must pass, so that the faults above are what the checks caught.
expect_pass() {
  local name=$1
  shift
  count=$((count + 1))
  if "$@" > "$work/$name.log" 2>&1 && tail -1 "$work/$name.log" | grep -q ': PASS$'; then
    echo "ok    $name passes"
  else
    echo "FAIL  $name does not pass, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Layouts
for fault in none skew hold rotated; do
  LAYOUT_FAULT=$fault LAYOUT_OUT=$work/$fault.odb openroad -no_init -no_splash -exit $cases/checks_layout/build.tcl \
    > "$work/layout_$fault.log" 2>&1
  [ -s "$work/$fault.odb" ] || { echo "FAIL  cannot build the $fault layout, see $work/layout_$fault.log"; exit 1; }
done

# Current files are copied after the layouts, since older ones are refused.
for kind in within over header; do
  cp -r $cases/checks_layout/current_$kind "$work/ir_$kind"
done
cp -r $cases/checks_layout/current_within "$work/ir_stale"
touch -d 2000-01-01 "$work/ir_stale/VDD.current.csv"

# Four-state reset
CHECK_WORK=$work/four_state expect_fail four_state_bad "mask_tvalid = x" \
  $checks/four_state.sh $cases/checks_four_state/design.json
CHECK_WORK=$work/four_state expect_fail four_state_missing "4-state: FAIL" \
  $checks/four_state.sh "$missing/design.json"

# Clock tree
expect_pass clock_tree_good $checks/clock_tree.tcl "$work/none.odb" $cases/checks_layout/clock.sdc
expect_fail clock_tree_bad "FAIL clk skew" $checks/clock_tree.tcl "$work/skew.odb" $cases/checks_layout/clock.sdc
expect_fail clock_tree_missing "clock-tree: FAIL cannot read" \
  $checks/clock_tree.tcl "$work/none.odb" $cases/checks_layout/clock.sdc "$missing/final.spef"

# Clock-path transition, on the layout without faults with hand-made parasitics for every corner
for kind in within over; do
  mkdir -p "$work/parasitics_$kind"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    cp $cases/checks_clock_slew/$kind.spef "$work/parasitics_$kind/$corner.spef"
  done
done
expect_pass clock_slew_good $checks/clock_slew.tcl "$work/none.odb" "$work/parasitics_within" \
  func=$cases/checks_clock_slew/clock_slew.sdc
expect_fail clock_slew_bad "FAIL func slow_1p08V_125C clk: 9 pins over 0.50 ns" $checks/clock_slew.tcl \
  "$work/none.odb" "$work/parasitics_over" func=$cases/checks_clock_slew/clock_slew.sdc
expect_fail clock_slew_no_limit "set no clock-path transition limit" $checks/clock_slew.tcl \
  "$work/none.odb" "$work/parasitics_within" func=$cases/checks_layout/clock.sdc
expect_fail clock_slew_missing "clock-slew: FAIL func slow_1p08V_125C: cannot read" $checks/clock_slew.tcl \
  "$work/none.odb" "$missing/parasitics" func=$cases/checks_clock_slew/clock_slew.sdc

# Hold-cell share
expect_pass hold_share_good $checks/hold_share.tcl "$work/none.odb"
expect_fail hold_share_bad "FAIL hold cells take" $checks/hold_share.tcl "$work/hold.odb"
expect_fail hold_share_missing "hold-share: FAIL cannot read" $checks/hold_share.tcl "$missing/final.odb"

# Grid current
expect_pass grid_current_good $checks/grid_current.py "$work/ir_within" "$work/none.odb"
expect_fail grid_current_bad "FAIL over the limit" $checks/grid_current.py "$work/ir_over" "$work/none.odb"
expect_fail grid_current_header "header is not" $checks/grid_current.py "$work/ir_header" "$work/none.odb"
expect_fail grid_current_stale "belongs to an earlier layout" \
  $checks/grid_current.py "$work/ir_stale" "$work/none.odb"
expect_fail grid_current_missing "grid-current: FAIL cannot read" \
  $checks/grid_current.py "$missing/ir" "$work/none.odb"

# Outline
expect_pass outline_good $checks/outline.tcl "$work/none.odb" $cases/checks_layout/settings.tcl
expect_fail outline_bad "FAIL the long side runs north-south" \
  $checks/outline.tcl "$work/rotated.odb" $cases/checks_layout/settings.tcl
expect_fail outline_missing "outline: FAIL cannot read" \
  $checks/outline.tcl "$work/none.odb" "$missing/settings.tcl"

# ECO against its base
for case in base good moved share macro grid; do
  ECO_CASE=$case LAYOUT_OUT=$work/eco_$case.odb openroad -no_init -no_splash -exit $cases/checks_eco/build.tcl \
    > "$work/eco_layout_$case.log" 2>&1
  [ -s "$work/eco_$case.odb" ] || { echo "FAIL  cannot build the $case ECO layout, see $work/eco_layout_$case.log"; exit 1; }
done
expect_pass eco_frozen_good $checks/eco_frozen.tcl "$work/eco_base.odb" "$work/eco_good.odb"
expect_fail eco_frozen_moved "FAIL cell_30 moved 6.24 um" $checks/eco_frozen.tcl "$work/eco_base.odb" "$work/eco_moved.odb"
expect_fail eco_frozen_share "FAIL 5.94% of the base's instances touched" \
  $checks/eco_frozen.tcl "$work/eco_base.odb" "$work/eco_share.odb"
expect_fail eco_frozen_macro "FAIL macro u_memory changed" $checks/eco_frozen.tcl "$work/eco_base.odb" "$work/eco_macro.odb"
expect_fail eco_frozen_grid "FAIL supply net VSS lost 1 of its 2 shapes" \
  $checks/eco_frozen.tcl "$work/eco_base.odb" "$work/eco_grid.odb"
expect_fail eco_frozen_missing "eco-frozen: FAIL cannot read" \
  $checks/eco_frozen.tcl "$missing/final.odb" "$work/eco_good.odb"
expect_fail eco_frozen_missing_eco "eco-frozen: FAIL cannot read" \
  $checks/eco_frozen.tcl "$work/eco_base.odb" "$missing/final.odb"

# Scan flush
CHECK_WORK=$work/scan_shift expect_fail scan_shift_bad "FAIL chain 2 corrupts its data" \
  $checks/scan_shift.sh $cases/checks_scan_shift/sakata_gfd.v $cases/checks_scan_shift/chains.txt
CHECK_WORK=$work/scan_shift expect_fail scan_shift_table "the netlist has 9" \
  $checks/scan_shift.sh $cases/checks_scan_shift/sakata_gfd.v $cases/checks_scan_shift/chains_eight.txt
CHECK_WORK=$work/scan_shift expect_fail scan_shift_missing "scan-shift: FAIL cannot read" \
  $checks/scan_shift.sh $cases/checks_scan_shift/sakata_gfd.v "$missing/5_global_place.log"

# The make target with every input missing
expect_fail make_missing "checks: 7 of 7 failed" \
  make --no-print-directory checks CHECKS_OUT="$work/make" DESIGN_JSON="$missing/design.json" \
  FINAL_ODB="$missing/final.odb" FINAL_SPEF="$missing/final.spef" FINAL_NETLIST="$missing/final.v" \
  SCAN_CHAINS="$missing/5_global_place.log" SIGNOFF_OUT="$missing/signoff"

if [ $failed -ne 0 ]; then
  echo "checks-selftest: FAIL $failed of $count"
  exit 1
fi
echo "checks-selftest: PASS, $count cases"
