#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_fault.sh
# Floorplan check refuses a moved pin and an M8 wire
# ------------------------------------------------------------------------------

set -euo pipefail

placed=${1:?usage: check_floorplan_fault.sh PLACED_ODB}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Move chain_out_data[5] ten M5 tracks east, away from its chain_in partner
cat > "$work/move_pin.tcl" <<TCL
read_db $placed
set pin [lindex [[[ord::get_db_block] findBTerm {chain_out_data[5]}] getBPins] 0]
set box [lindex [\$pin getBoxes] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {chain_out_data[5]} -layer M5 \
  -location [list [expr {([\$box xMin] + [\$box xMax]) / 2.0 / \$dbu + 0.48}] [expr {[\$box yMax] / double(\$dbu)}]] \
  -pin_size [list [expr {[\$box getDX] / double(\$dbu)}] [expr {[\$box getDY] / double(\$dbu)}]] -force_to_die_boundary
write_db $work/moved.odb
TCL
openroad -exit -no_init "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1

if CHECK_DB="$work/moved.odb" openroad -exit -no_init flow/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: the floorplan check passed a database with chain_out_data[5] moved"
  exit 1
fi
if ! grep -q "^FAIL   chain_offsets" "$work/check.log"; then
  echo "FAIL: the floorplan check failed, but not on the chain pin offsets"
  cat "$work/check.log"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "PASS: the floorplan check refuses the moved pin"

# A signal wire on M8, which the grid keeps for its straps. The placed
# database has no other wires, and the routed one has none above M7.
cat > "$work/high_wire.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set wire [odb::dbWire_create [odb::dbNet_create \$block probe_above_m7]]
set encoder [odb::dbWireEncoder]
\$encoder begin \$wire
\$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
\$encoder addPoint 20000 20000
\$encoder addPoint 40000 20000
\$encoder end
write_db $work/high_wire.odb
TCL
openroad -exit -no_init "$work/high_wire.tcl" > "$work/high_wire.log" 2>&1

if CHECK_DB="$work/high_wire.odb" openroad -exit -no_init flow/check_floorplan.tcl > "$work/check_wire.log" 2>&1; then
  echo "FAIL: the floorplan check passed a database with a signal wire on M8"
  exit 1
fi
if ! grep -q "^FAIL   signal_wires" "$work/check_wire.log"; then
  echo "FAIL: the floorplan check failed, but not on the signal wires"
  cat "$work/check_wire.log"
  exit 1
fi
grep "^FAIL" "$work/check_wire.log"
echo "PASS: the floorplan check refuses the signal wire on M8"
