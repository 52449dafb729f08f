#!/bin/bash
# ------------------------------------------------------------------------------
# fault.sh
# Four-state run on RTL whose core reset never acts
# ------------------------------------------------------------------------------

# The run must fail: with the core reset synchronizer stuck inactive, the
# control outputs keep their unknown power-up values.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fourstate_fault
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
sed -i "s/  assign rst = ~stage3;/  assign rst = 1'b0;/" "$work/rtl/reset_sync.sv"
grep -q "assign rst = 1'b0;" "$work/rtl/reset_sync.sv" || { echo "fault.sh: patch did not apply"; exit 1; }

if FOURSTATE_RTL=$work/rtl FOURSTATE_OUT=$work/out "$root/tests/fourstate/run.sh" > "$work/run.log" 2>&1; then
  echo "fault.sh: the four-state run passed on the faulty RTL"
  exit 1
fi
grep "FOURSTATE FAIL" "$work/run.log"
echo "fault.sh: the four-state run failed on the faulty RTL, as it must"
