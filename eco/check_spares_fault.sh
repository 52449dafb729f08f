#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_spares_fault.sh
# Spare check of the fix refuses broken inputs
# ------------------------------------------------------------------------------

set -euo pipefail

database=${1:?usage: eco/check_spares_fault.sh FIXED_ODB}
list=eco/eco1_spares.txt
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Each case gives a database edit or a changed list, and the item that must
# fail. The edits clear the dont_touch marks that would refuse them.
run_case() {
  local name=$1 item=$2 case_list=$3 edit=$4
  local case_db=$database
  if [ -n "$edit" ]; then
    case_db=$work/$name.odb
    cat > "$work/$name.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
$edit
write_db $case_db
TCL
    openroad -exit -no_init "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || {
      echo "FAIL: the edit for $name did not run"
      tail -5 "$work/$name.edit.log"
      exit 1
    }
  fi
  if CHECK_DB=$case_db SPARE_LIST=$case_list openroad -exit -no_init eco/check_spares.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL: the spare check passed $name"
    exit 1
  fi
  if ! grep -q "^FAIL   $item " "$work/$name.log"; then
    echo "FAIL: the spare check refused $name, but not in $item"
    grep "^FAIL" "$work/$name.log" || tail -5 "$work/$name.log"
    exit 1
  fi
  grep "^FAIL" "$work/$name.log"
  echo "PASS: the spare check refuses $name ($item)"
}

# A spare in use that the list does not name: group 25's inverter takes a
# metric bit of engine 0
run_case unlisted_spare eco_spares_used $list '
set inst [$block findInst spare_25_inv_0]
$inst setDoNotTouch 0
set pin [$inst findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet {result_data\[11\]}]'

# A listed spare whose output gains a load: the ID term also drives group
# 04's buffer
run_case extra_load eco_spare_loads $list '
set inst [$block findInst spare_04_buf_7]
$inst setDoNotTouch 0
set pin [$inst findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet eco1_id_read]'

# A list that leaves out a used spare
grep -v '^spare_04_inv_0/' $list > "$work/short_list.txt"
run_case short_list eco_spares_used "$work/short_list.txt" ''
