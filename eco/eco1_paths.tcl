# ------------------------------------------------------------------------------
# eco1_paths.tcl
# Worst paths and the fix's new paths, SS setup and FF hold
# ------------------------------------------------------------------------------

# openroad -exit -no_init eco/eco1_paths.tcl, with SCRIPT_ARGS set to
# "DATABASE SS_SPEF FF_SPEF MODE". The SPEF files are sign-off's extraction of
# that database, and MODE is func or shift. The new paths are reported when
# the database holds the fix.
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] != 4} {
  puts stderr "eco1_paths.tcl: expected DATABASE SS_SPEF FF_SPEF MODE, got '$argv'"
  exit 2
}
lassign $argv database slow_spef fast_spef mode
foreach file [list $database $slow_spef $fast_spef] {
  if {![file exists $file]} {
    puts stderr "eco1_paths.tcl: $file does not exist"
    exit 2
  }
}
set ::env(FLOW_BUILD) [file dirname [file normalize $database]]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
source [file join [file dirname [info script]] .. flow open.tcl]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The libraries and scenes of the finishing stage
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
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# The port delays count from the mean register arrival, which the
# constraints pick as they are read, so they are read after the SPEF
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

puts "Mode $mode"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 2

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# Every output pin of a used spare: the worst setup path at SS and the worst
# hold path at FF through it
set outputs [get_pins -quiet -of_objects [get_nets -quiet eco1_*] -filter "direction == output"]
if {![llength $outputs]} {
  puts "No net of the fix in this database"
  exit
}
puts [format "%-24s %-44s %10s %10s" "Spare output" "Endpoint at SS" "Setup" "Hold"]
# The timer frees a path list at its next search, so each path is read at once
foreach pin [lsort [lmap pin $outputs {get_full_name $pin}]] {
  # With scan_en at 1 the scan flops take SI, so a path of the fix, which
  # ends at a D pin, is timed in the functional mode only
  set setup [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow] 0]
  if {$setup eq "" && $mode eq "shift"} {
    puts [format "%-24s %-44s" $pin "no path, D not selected with scan_en at 1"]
    continue
  }
  if {$setup eq ""} {
    error "no timed setup path through $pin"
  }
  set endpoint [get_full_name [get_property $setup endpoint]]
  set setup_slack [get_property $setup slack]
  set hold [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scenes fast] 0]
  if {$hold eq ""} {
    error "no timed hold path through $pin"
  }
  set hold_slack [get_property $hold slack]
  puts [format "%-24s %-44s %10.2f %10.2f" $pin $endpoint $setup_slack $hold_slack]
}

# The slowest and fastest new path of each kind in full
foreach pin [list spare_14_nor2_3/Y spare_16_nor2_3/Y spare_26_nor2_3/Y spare_04_oai22_5/Y] {
  if {![llength [get_pins -quiet $pin]]} continue
  report_checks -through [get_pins $pin] -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 2
  report_checks -through [get_pins $pin] -path_delay min -scenes fast -fields {capacitance slew fanout} -digits 2
}
