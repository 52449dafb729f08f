# ------------------------------------------------------------------------------
# setup_margins.tcl
# Setup endpoints near the limit at SS, by unit
# ------------------------------------------------------------------------------

# openroad -exit -no_init scripts/setup_margins.tcl, with SCRIPT_ARGS set to
# "DATABASE SPEF". The SPEF is the slow corner's extraction of that database,
# such as sign-off's parasitics/SS.spef.
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] != 2} {
  puts stderr "setup_margins.tcl: expected DATABASE SPEF, got '$argv'"
  exit 2
}
lassign [lmap file $argv {file normalize $file}] database spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts stderr "setup_margins.tcl: $file does not exist"
    exit 2
  }
}

set ::env(FLOW_BUILD) [file dirname $database]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib*]] 0]
}
set stage_input [file rootname [file tail $database]]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
read_spef $spef

# The port delays count from the mean register arrival, which the
# constraints pick as they are read, so they are read again on the SPEF
read_mode_sdc func
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Endpoints by slack band
# ------------------------------------------------------------------------------

set bands {20 40 60 80}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [lindex $bands end] -sort_by_slack]
set counts [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set band [lindex $bands end]
  foreach limit [lreverse $bands] {
    if {$slack < $limit} {
      set band $limit
    }
  }
  if {[regexp {^g_engine\[(\d+)\]\.u_engine/(u_\w+)} $end -> engine unit]} {
    set place "engine $engine $unit"
  } elseif {[regexp {^(u_\w+)/} $end -> unit]} {
    set place $unit
  } else {
    set place top
  }
  dict incr counts [list $band $place]
}
puts [format "%-36s %s" "Endpoints with setup slack below" [join [lmap limit $bands {format "%6s" "$limit ps"}]]]
set places [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
foreach place $places {
  set line [format "%-36s" $place]
  set total 0
  foreach limit $bands {
    if {[dict exists $counts [list $limit $place]]} {
      incr total [dict get $counts [list $limit $place]]
    }
    append line [format " %6d" $total]
  }
  puts $line
}
puts "Endpoints within [lindex $bands end] ps: [llength $paths]"
