# ------------------------------------------------------------------------------
# views.tcl
# Abstract, timing and netlist views of uci_sd
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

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

# The extractor does not annotate the timer, so its SPEF is read back. It has
# one process corner, and every session writes the same file.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/uci_sd.spef
  read_spef $build_dir/uci_sd.spef
} else {
  puts "No detailed wires: parasitics estimated from the global route, no SPEF"
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets follow the clock tree. A name that matches nothing is only a
# warning to the timer, so it stops the stage here.
set ::UCI_SD_MODE      func
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc [file join $flow_dir .. constraints uci_sd.sdc]} message]
set sdc_log [utl::teeStringEnd]
if {$failed} {
  error "uci_sd.sdc (func): $message"
}
if {[regexp -line {^.*(not found|no valid|ignored|unknown).*$} $sdc_log line]} {
  error "uci_sd.sdc (func): $line"
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

# These views are the same at every corner and come with the slow one
if {$corner eq "ss"} {
  # The writer obstructs each layer in use over the extent of the shapes,
  # which leaves the empty east margin open, and adds the implant layers and
  # M9 over the supply pins. The obstructions are rewritten to cover the die
  # on M1 to M8, where M8 holds the landing pads of the grid's via stacks.
  write_abstract_lef -bloat_occupied_layers $build_dir/uci_sd.lef
  set die [$block getDieArea]
  set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %g [expr {$value / double($dbu)}]}]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n      RECT  [join $die_rect] ;\n"
  }
  append obstructions "  END\n"
  set file [open $build_dir/uci_sd.lef]
  set lef [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $lef $obstructions lef]} {
    error "uci_sd.lef: no obstructions written"
  }
  set file [open $build_dir/uci_sd.lef w]
  puts -nonewline $file $lef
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

  set physical_only [lmap master [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] {get_name $master}]
  write_verilog -remove_cells $physical_only $build_dir/uci_sd.v
  write_sdc -no_timestamp $build_dir/uci_sd.sdc
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model counts each input's driving cell into its arcs, the clock ports'
# into every clock-to-output and check, and the top level adds its own driver.
# set_drive leaves the driving cell in force, so every input gets an empty one.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
write_timing_model -library_name uci_sd_$corner -cell_name uci_sd $build_dir/uci_sd_$corner.lib
