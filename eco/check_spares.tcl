# ------------------------------------------------------------------------------
# check_spares.tcl
# Used spares of the fix against the plan's list
# ------------------------------------------------------------------------------

# CHECK_DB is the fixed database and SPARE_LIST the plan's list of used spare
# outputs and their loads. The used spares are checked against the list, then
# returned to their ties in a copy, on which the floorplan check of release
# 1.1 runs unchanged, so every unused spare is held to every spare rule.
set eco_dir [file normalize [file dirname [info script]]]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc judge {name passed detail} {
  global failures
  puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set plan [dict create]
set channel [open $::env(SPARE_LIST)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] < 2} {
    error "[file tail $::env(SPARE_LIST)]: no load on line '$line'"
  }
  dict set plan [lindex $line 0] [lsort [lrange $line 1 end]]
}
close $channel
set planned_spares [lsort -unique [lmap key [dict keys $plan] {file dirname $key}]]
if {![llength $planned_spares]} {
  error "[file tail $::env(SPARE_LIST)] names no spare"
}

# ------------------------------------------------------------------------------
# Spares in use
# ------------------------------------------------------------------------------

# A spare is in use when an input leaves its group's ties or its output
# drives a load. Flops keep their chain connections, so only their D counts.
proc tie_driven {net group} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ${group}_tie_* [[$other getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set used {}
set ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_(\w+)$} $name -> group kind]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ties $group [expr {[string match TIEHI* $master] ? "high" : "low"}] [$iterm getNet]
      }
    }
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[string match SDFH* $master]} {
      if {$pin eq "D" && ![tie_driven $net $group]} {
        set in_use 1
      }
      continue
    }
    if {[$iterm isInputSignal] && ![tie_driven $net $group]} {
      set in_use 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set in_use 1
    }
  }
  if {$in_use} {
    lappend used $name
  }
}
set used [lsort $used]
set unlisted [lmap name $used {expr {[lsearch -exact $planned_spares $name] < 0 ? $name : [continue]}}]
set unused   [lmap name $planned_spares {expr {[lsearch -exact $used $name] < 0 ? $name : [continue]}}]
judge eco_spares_used [expr {![llength $unlisted] && ![llength $unused]}] \
  "[llength $used] in use, [llength $planned_spares] planned; in use but not planned: [lrange $unlisted 0 4], planned but not in use: [lrange $unused 0 4]"

# ------------------------------------------------------------------------------
# Loads of the used spares
# ------------------------------------------------------------------------------

set wrong {}
set unprotected {}
foreach name $planned_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend wrong "$name missing"
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend unprotected $name
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set key [pin_name $iterm]
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [lsort [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [pin_name $other] : [continue]}}]]
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
    }
    set want [expr {[dict exists $plan $key] ? [dict get $plan $key] : {}}]
    if {$loads ne $want} {
      lappend wrong "$key drives {$loads}, plan {$want}"
    }
  }
}
judge eco_spare_loads [expr {![llength $wrong]}] "outputs off the plan: [llength $wrong] [lrange $wrong 0 2]"
judge eco_spare_protection [expr {![llength $unprotected]}] "used spares not dont_touch: [llength $unprotected] [lrange $unprotected 0 4]"

# ------------------------------------------------------------------------------
# Unused spares under the rules of release 1.1
# ------------------------------------------------------------------------------

# Each used spare goes back to its ties as release 1.1 made it: NAND2, NAND4
# and AOI22 inputs on the tie-high, every other input on the tie-low, the
# output open
foreach name $used {
  regexp {^(spare_\d+)_} $name -> group
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set level [expr {[regexp {^(NAND2|NAND4|AOI22)} $master] ? "high" : "low"}]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
    if {[$iterm isInputSignal]} {
      set tie [dict get $ties $group $level]
      $tie setDoNotTouch 0
      $iterm connect $tie
      $tie setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}
set copy [file join [file dirname [file normalize $::env(CHECK_DB)]] check_spares_restored.odb]
write_db $copy

set status [catch {exec env CHECK_DB=$copy openroad -exit -no_init [file join $eco_dir .. flow check_floorplan.tcl] 2>@1} text]
file delete $copy
foreach line [split $text "\n"] {
  if {[regexp {^(PASS|FAIL)  } $line]} {
    puts "  $line"
  }
}
judge eco_release_rules [expr {!$status && [string match "*Floorplan check: all passed*" $text]}] \
  "floorplan check of release 1.1 on a copy with the [llength $used] used spares returned to their ties"

if {$failures} {
  puts "Spare check: $failures failed"
  exit 1
}
puts "Spare check: all passed"
