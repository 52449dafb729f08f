# ------------------------------------------------------------------------------
# views.tcl
# Abstract, timing and netlist views of uci_sd
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set flow_dir  [file normalize [file dirname [info script]]]
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# A session holds one corner only. With several corners the fast model took
# the slow clock-to-output, which hides hold misses at the top level.
set corner $::env(VIEW_CORNER)
if {$corner ni {ss tt ff}} {
  error "VIEW_CORNER is $corner, not ss, tt or ff"
}
set process [string toupper $corner]

# The shift-mode constraints are written in a session of their own, because a
# second read_sdc adds to the first instead of replacing it
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "VIEW_MODE is $mode, not func or shift"
}

# Of two releases of a library the first is the one the platform lists
set clock_flavour SL
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt [concat $vt_flavours $clock_flavour] {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_*.lib*]] 0]
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The finishing stage extracted the routed block, and its SPEF is the view
if {![file exists $build_dir/final.spef]} {
  error "final.spef does not exist"
}
read_spef $build_dir/final.spef
if {$corner eq "ss" && $mode eq "func"} {
  file copy -force $build_dir/final.spef $build_dir/uci_sd.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets follow the clock tree. A name that matches nothing is only a
# warning to the timer, so it stops the stage here.
set ::UCI_SD_MODE      $mode
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc [file join $flow_dir .. constraints uci_sd.sdc]} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  error "uci_sd.sdc ($mode): $message"
}
if {[regexp -line {^.*(not found|no valid|ignored|unknown).*$} $sdc_log line]} {
  error "uci_sd.sdc ($mode): $line"
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

if {$mode eq "shift"} {
  write_sdc -no_timestamp $build_dir/uci_sd_shift.sdc
  exit
}

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

# These views are the same at every corner and come with the slow one, the
# shift-mode constraints aside
if {$corner eq "ss"} {
  # The writer obstructs each layer in use over the extent of the shapes,
  # which leaves the empty east margin open, and adds the implant layers and
  # M9 over the supply pins. The obstructions are rewritten to cover the die
  # on M1 to M7, and M8 outside its supply pins, since M8 also holds the
  # landing pads of the grid's via stacks.
  write_abstract_lef -bloat_occupied_layers $build_dir/uci_sd.lef
  set die [$block getDieArea]
  set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %g [expr {$value / double($dbu)}]}]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT  [join $die_rect] ;\n"
  }

  # M8 pin shapes, then the die less those shapes, slab by slab in y
  set m8_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M8"} {
          lappend m8_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $m8_pins]} {
    error "uci_sd.lef: the database has no supply pins on M8"
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach pin $m8_pins {
    lappend edges [lindex $pin 1] [lindex $pin 3]
  }
  set edges [lsort -integer -unique $edges]
  append obstructions "    LAYER M8 ;\n"
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set covered {}
    foreach pin $m8_pins {
      lassign $pin x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top} {
        lappend covered [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        append obstructions [format "      RECT  %g %g %g %g ;\n" [expr {$x / double($dbu)}] \
          [expr {$bottom / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$top / double($dbu)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      append obstructions [format "      RECT  %g %g %g %g ;\n" [expr {$x / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
    }
  }
  append obstructions "  END\n"
  set file [open $build_dir/uci_sd.lef]
  set lef [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $lef $obstructions lef]} {
    error "uci_sd.lef: no obstructions written"
  }
  set rule [string repeat - 78]
  set banner "# $rule\n# uci_sd.lef\n# Abstract of uci_sd, generated by make views\n# $rule\n\n"
  set file [open $build_dir/uci_sd.lef w]
  puts -nonewline $file $banner$lef
  close $file

  # Macro size and pin layers
  if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height]
      || abs($width * $dbu - [$die dx]) > 0.5 || abs($height * $dbu - [$die dy]) > 0.5} {
    error "uci_sd.lef: size differs from the die of [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"
  }
  set lef_layers [dict create]
  set pin ""
  foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      dict set lef_layers $pin $layer {}
    }
  }
  set wrong {}
  foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    set name [$bterm getName]
    set written {}
    if {[dict exists $lef_layers $name]} {
      set written [lsort [dict keys [dict get $lef_layers $name]]]
    }
    if {![llength $layers] || $written ne $layers} {
      lappend wrong "$name on {$written}, in the database on {$layers}"
    }
  }
  if {[llength $wrong]} {
    error "uci_sd.lef: [llength $wrong] ports without their pins, [join [lrange $wrong 0 4] {; }]"
  }
  puts "uci_sd.lef: [dict size $lef_layers] pins on their layers, $width by $height um"

  write_logic_netlist $build_dir/uci_sd.v
  write_sdc -no_timestamp $build_dir/uci_sd_func.sdc

  if {![file exists $build_dir/final.gds]} {
    error "final.gds does not exist"
  }
  file copy -force $build_dir/final.gds $build_dir/uci_sd.gds
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The model writer leaves the derates out, counts the clock port's driving cell
# into every arc, and gave clock-to-output arcs about 34 ps over the block's
# own paths at SS. Its file serves only as a template, and every arc is set
# from the block's worst path of its port and transition. A Liberty arc holds
# one delay, and the earliest clock-to-output often comes from another
# register or edge than the latest, so each corner gets a late and an early
# model, read as the maximum and the minimum library. Their delays are
# nominal, so that the top level's own derates give back the block's figures.
# Checks keep the block's derates, because the top level derates no check.
# The writer gives each output pin the capacitance of the block's own wire,
# which the timer adds to the load, so an output arc is matched at the
# constraints' load plus that capacitance.
set model_name uci_sd_$corner
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
write_timing_model -library_name $model_name -cell_name uci_sd $build_dir/$model_name.template.lib

# A second reading of the constraints puts the drivers back, so that their
# slews stay in the paths. Their own delays are taken out below, because in
# use the top level's driver meets the model's pin in their place.
read_sdc [file join $flow_dir .. constraints uci_sd.sdc]
set_propagated_clock [all_clocks]

# The constraints' OCV derates, clock uncertainty and output load
set derates           {max 1.05 min 0.95}
set setup_uncertainty 30.0
set hold_uncertainty  10.0
set output_load       10.0

proc first_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

proc end_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# From the first pin after the input port's driver
proc path_delay {path} {
  return [expr {[end_arrival $path] - [get_property [lindex [get_property $path points] 1] arrival]}]
}

# The top level drives the model's clock pin with a cell of its own, so the
# delay of the driver at the block's clock port is taken out of every arc.
# Path objects do not outlive another timing query, so these come first.
set driver_delays [dict create]
foreach clock {clk_core pclk} {
  set load [lindex [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 0]
  foreach min_max {max min} {
    dict set driver_delays $clock $min_max [get_property $load arrival_${min_max}_rise]
  }
}

# Setup and hold of an input, each against the clock edge at the port
proc check_value {port clock check transition} {
  global setup_uncertainty hold_uncertainty driver_delays
  set min_max [dict get {setup max hold min} $check]
  set path [first_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $min_max]
  if {$path eq ""} {
    return ""
  }
  if {$check eq "setup"} {
    set required [expr {[end_arrival $path] + [get_property $path slack]}]
    set period [get_property [get_property $path endpoint_clock] period]
    set latency [expr {$required - $period + $setup_uncertainty - [dict get $driver_delays $clock min]}]
    return [expr {[path_delay $path] - $latency}]
  }
  set required [expr {[end_arrival $path] - [get_property $path slack]}]
  set latency [expr {$required - $hold_uncertainty - [dict get $driver_delays $clock max]}]
  return [expr {$latency - [path_delay $path]}]
}

# Clock-to-output of an output, latest or earliest, without the derate
proc output_value {port clock transition min_max} {
  global derates driver_delays
  set path [first_path -${transition}_to [get_ports $port] -path_delay $min_max]
  if {$path eq ""} {
    return ""
  }
  set delay [expr {[end_arrival $path] - [dict get $driver_delays $clock $min_max]}]
  return [expr {$delay / [dict get $derates $min_max]}]
}

proc table_at {indices values load} {
  for {set index 1} {$index < [llength $indices] - 1} {incr index} {
    if {[lindex $indices $index] >= $load} break
  }
  set low [lindex $indices [expr {$index - 1}]]
  set high [lindex $indices $index]
  set fraction [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$index - 1}]] + $fraction * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
}

set file [open $build_dir/$model_name.template.lib]
set template [split [read $file] \n]
close $file
file delete $build_dir/$model_name.template.lib

# Check arcs are the same in both models and are found once
set checks [dict create]
foreach {min_max file_name} [list max $model_name.lib min ${model_name}_early.lib] {
  set model {}
  set pin ""
  set clock ""
  set arc ""
  set table ""
  set indices {}
  set replaced 0
  set missing {}
  foreach line $template {
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{$} $line -> pin]} {
      set clock ""
      set arc ""
      set pin_capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_capacitance]} {
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> arc]} {
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
      set indices [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
      set value none
      if {$arc in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set key [list $pin $clock $arc $table]
        if {![dict exists $checks $key]} {
          dict set checks $key [check_value $pin $clock [string map {_rising ""} $arc] [string map {_constraint ""} $table]]
        }
        set value [dict get $checks $key]
        if {$value ne ""} {
          set line [format "%s%.5f%s" $head $value $tail]
        }
      } elseif {$arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set value [output_value $pin $clock [string map {cell_ ""} $table] $min_max]
        if {$value ne ""} {
          set values [split [string map {" " ""} $text] ,]
          set offset [expr {$value - [table_at $indices $values [expr {$output_load + $pin_capacitance}]]}]
          set line "$head[join [lmap entry $values {format %.5f [expr {$entry + $offset}]}] ,]$tail"
        }
      }
      if {$value eq ""} {
        lappend missing "$pin $arc $table"
      } elseif {$value ne "none"} {
        incr replaced
      }
    } elseif {[regexp {^\s*(\w+)\s*\(} $line -> table]} {
      if {$table eq "library"} {
        set line [string map [list $model_name [file rootname $file_name]] $line]
      }
    }
    lappend model $line
  }

  # The scan ports are false paths in operation and keep the writer's arcs
  set kept [lsearch -all -inline -glob $missing {scan_*}]
  set missing [lsearch -all -inline -not -glob $missing {scan_*}]
  if {[llength $missing]} {
    error "$file_name: no path for [llength $missing] arcs, [join [lrange $missing 0 4] {; }]"
  }
  set kind [dict get {max Late min Early} $min_max]
  set rule [string repeat - 75]
  set banner "/* $rule\n * $file_name\n * $kind timing model of uci_sd at $process, generated by make views\n * $rule */\n\n"
  set file [open $build_dir/$file_name w]
  puts -nonewline $file $banner[join $model \n]
  close $file
  puts "$file_name: $replaced arcs from the block's paths, [llength $kept] arcs of scan ports as written"
}
