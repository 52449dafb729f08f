# ------------------------------------------------------------------------------
# place.tcl
# Legal placement and the placed reports
# ------------------------------------------------------------------------------

set stage_input repair
source [file join [file dirname [info script]] open.tcl]

detailed_placement
optimize_mirroring

# Legalizing stretches a few buffered nets past the slew limit
estimate_parasitics -placement
repair_design
source [file join $flow_dir spare_grid.tcl]
restore_spare_flops
global_connect
detailed_placement -incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/placed_setup_endpoints.rpt
report_worst_slack -max -digits 1 > $reports/placed_summary.rpt
report_tns -digits 1 >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/placed_summary.rpt

# Cell counts and utilization (cells, taps and macros over the core)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
set flops 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match SDFH* [$master getName]]} {incr flops}
  if {[string match ICG* [$master getName]]} {incr gates}
  if {[string match *_SL [$master getName]]} {incr slvt}
}
set summary [open $reports/placed_summary.rpt a]
set core [$block getCoreArea]
puts $summary [format "placed cells %d, scan flops %d, clock gates %d, SLVT %d (%.1f%%)" \
  $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.1f%% of the core (%.0f of %.0f um2)" \
  [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}] $used \
  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
close $summary
puts [exec cat $reports/placed_summary.rpt]

write_db $build_dir/place.odb
