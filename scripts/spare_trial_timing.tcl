# ------------------------------------------------------------------------------
# spare_trial_timing.tcl
# Timing of a routed block and of its spare-cell fix paths
# ------------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_trial_timing.tcl, with SCRIPT_ARGS set
# to "DATABASE SPEF" and FLOW_BUILD to any folder
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] != 2} {
  puts stderr "spare_trial_timing.tcl: expected DATABASE SPEF, got '$argv'"
  exit 2
}
lassign $argv database spef
source [file join [file dirname [info script]] .. flow open.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The same libraries and scenes as the finishing stage
set clock_flavour SL
suppress_message STA 1111
foreach family {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${clock_flavour}VT_SS_nldm_*.lib*]] 0]
}
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt [concat $vt_flavours $clock_flavour] {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_FF_nldm_*.lib*]] 0]
  }
}
set fast_libraries [lmap library [get_libs *_FF_*] {get_name $library}]
lappend fast_libraries {*}[lmap library [get_libs fakeram*] {get_name $library}]
define_scene slow -mode [sta::cmd_mode] -liberty $slow_libraries
define_scene fast -mode [sta::cmd_mode] -liberty $fast_libraries

read_db $database
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

puts "Block"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# ------------------------------------------------------------------------------
# Fix endpoints
# ------------------------------------------------------------------------------

# The endpoints that the trial fix changes, timed in both databases
set endpoints [list \
  {spare_15_flop_clk_core/D} \
  {u_regs/radius_init[0]$_SDFFE_PP1P_/D} \
  {g_engine[1].u_engine/u_row_store/port_data[453]$_DFF_P_/SI}]
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    error "no pin $endpoint"
  }
  puts "Endpoint $endpoint"
  report_checks -to $pin -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 4
  report_checks -to $pin -path_delay min -scenes fast -fields {capacitance slew fanout} -digits 4
}
