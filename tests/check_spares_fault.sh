#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_spares_fault.sh
# Floorplan check refuses broken spare groups
# ------------------------------------------------------------------------------

set -euo pipefail

placed=${1:?usage: check_spares_fault.sh PLACED_ODB}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Each case edits a copy of the database and names the item that must fail.
# The edits first clear the dont_touch marks that would refuse them.
run_case() {
  local name=$1 item=$2 edit=$3
  cat > "$work/$name.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
TCL
  openroad -exit -no_init "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || {
    echo "FAIL: the edit for $name did not run"
    tail -5 "$work/$name.edit.log"
    exit 1
  }
  if CHECK_DB="$work/$name.odb" openroad -exit -no_init flow/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL: the floorplan check passed a database with $name"
    exit 1
  fi
  if ! grep -q "^FAIL   $item " "$work/$name.log"; then
    echo "FAIL: the floorplan check refused $name, but not in $item"
    grep "^FAIL" "$work/$name.log"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
  echo "PASS: the floorplan check refuses $name ($item)"
}

# One whole group taken out
run_case group_removed spare_groups '
foreach net {spare_20_low spare_20_high} {
  [$block findNet $net] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_20_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}'

# The output of one spare inverter joined to another group's buffer input
run_case output_loaded spare_outputs '
set buffer [$block findInst spare_31_buf_7]
$buffer setDoNotTouch 0
[$block findInst spare_30_inv_0] setDoNotTouch 0
[$block findNet spare_31_low] setDoNotTouch 0
[$buffer findITerm A] disconnect
set net [odb::dbNet_create $block spare_fault]
[[$block findInst spare_30_inv_0] findITerm Y] connect $net
[$buffer findITerm A] connect $net'

# One flop input taken off its tie cell
run_case flop_untied spare_ties '
[$block findNet spare_40_low] setDoNotTouch 0
[[$block findInst spare_40_flop_clk_core] findITerm D] disconnect'
