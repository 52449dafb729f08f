# ------------------------------------------------------------------------------
# spare_reach.tcl
# Distance from every logic cell to its nearest spare group
# ------------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_reach.tcl, with SCRIPT_ARGS set to a
# database that holds the spare groups
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] != 1} {
  puts stderr "spare_reach.tcl: expected DATABASE, got '$argv'"
  exit 2
}
set database [file normalize [lindex $argv 0]]
set ::env(FLOW_BUILD) [file dirname $database]
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
set stage_input [file rootname [file tail $database]]
source [file join [file dirname [info script]] .. flow open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Groups as placed
# ------------------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
if {![dict size $groups]} {
  puts stderr "spare_reach.tcl: no spare group in $database"
  exit 1
}
set centres [dict create]
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# ------------------------------------------------------------------------------
# Distance from every logic cell to its nearest group
# ------------------------------------------------------------------------------

set distances {}
set worst {0 "" ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  set nearest_group ""
  dict for {group centre} $centres {
    lassign $centre group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  lappend distances $nearest
  if {$nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName] $nearest_group]
  }
}
set distances [lsort -real $distances]
set count [llength $distances]
puts [format "Logic cells %d, groups %d" $count [dict size $centres]]
foreach share {0.5 0.9 0.99} {
  puts [format "Distance to the nearest group, %2.0f%% of cells within %.1f um" \
    [expr {100 * $share}] [lindex $distances [expr {int($share * ($count - 1))}]]]
}
puts [format "Longest distance %.1f um, from %s to %s" {*}$worst]
