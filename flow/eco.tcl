# ------------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed block by threshold swaps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Setup is repaired at the slow corner, and hold at both
source [file join [file dirname [info script]] open.tcl]

# The platform's RVT FF SIMPLE library is a later release than the SS one, and
# its XOR, XNOR and half-adder cells carry one more timing arc, without a
# condition. The netlist links to the SS cells, so the fast corner never times
# that arc, and hold through such cells reads up to 6 ps above a session that
# links to FF (r16). The warnings that name these arcs are suppressed here.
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

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The extractor drops the router's patches from the database in memory, and
# the GDS then lacked them, so it runs in a session of its own
set ::env(SCRIPT_ARGS) [list $build_dir/route.odb $build_dir/eco_routed.spef]
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Chain port registers
# ------------------------------------------------------------------------------

# The tree builder balances the chain's two register banks only to the
# block's skew, and r34 had the skid bank 19 ps behind the output bank, so
# the early branch is slowed by threshold swaps ahead of the repairs. Its
# session loads the slow corner alone, as the clock check does. The swaps
# change no wire, so the SPEF still holds.
set ::env(SCRIPT_ARGS) [list $build_dir/route.odb $build_dir/eco_routed.spef $build_dir/chain_clock.odb]
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $flow_dir chain_clock.tcl] >@ stdout 2>@ stderr
unset ::env(SCRIPT_ARGS)

read_db $build_dir/chain_clock.odb
set_layers

set block [ord::get_db_block]

# Each corner reads the SPEF, since one read serves the first corner only
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/eco_routed.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Read it after the SPEF: on the bare
# database the pick in r16 fell on a register 9 ps early at FF and 11 ps
# early at SS, and the chain inputs read that much short of sign-off in hold.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

puts "Routed, before the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------

# Setup is repaired by moving cells of the worst paths to a faster threshold
# flavour. The flavours share their footprint and pins, so placement and every
# wire stay as they are. Repairs that add cells need new wires, and a pass of
# the detailed router over this block after three delay buffers were added
# left 1,311 spacing violations on M1 and M2 after two iterations of 23 min
# and then stopped on a pin without access point (r14), so slew and hold are
# repaired at global route. SLVT is taken only by the few cells that LVT
# leaves short. Spare cells are marked dont_touch and keep their flavour.
set setup_margin 5.0
set hold_margin  2.0
set faster {R L L SL}

# The scan inputs are false paths in operation, but their hold in shift mode
# is the same check. An exception is taken back only as a whole, so the
# false path returns for setup alone.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# Worst slack at any pin of a cell, which for a register includes its own
# checks, since a slower flavour also needs more setup and hold time
proc cell_slack {cell delay} {
  set slacks {}
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack ne "INF"} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return 1e30
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set swapped [dict create]
for {set round 0} {$round < 200} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_margin} break
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} continue
    if {[regexp {^(SDF|DFF|ICG)} $master]} continue
    set target [[ord::get_db] findMaster $base[dict get $faster $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    lappend candidates [list $inst $target]
  }
  if {![llength $candidates]} break
  foreach candidate $candidates {
    lassign $candidate inst target
    dict set swapped [$inst getName] [list [[$inst getMaster] getName] [$target getName]]
    $inst swapMaster $target
  }
}
puts "Threshold swaps: [dict size $swapped] cells in $round rounds"
dict for {name masters} $swapped {
  puts "  $name [join $masters { to }]"
}

# ------------------------------------------------------------------------------
# Slew by threshold swaps
# ------------------------------------------------------------------------------

# The extracted wires of some wide nets are slower than the global-route
# estimate that repair_design worked from, and their loads see more than the
# Liberty limit. The driver of such a net moves to a faster flavour, unless
# that costs hold below its margin.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set slew_swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
  set drivers [dict create]
  foreach name [slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} continue
    if {[string match ICG* $master]} continue
    set target [[ord::get_db] findMaster $base[dict get $faster $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    set hold_before [cell_slack $cell min]
    $inst swapMaster $target
    if {[cell_slack $cell min] < min($hold_before, $hold_margin)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    dict set slew_swapped [$inst getName] [list $master [$target getName]]
    incr count
  }
  if {!$count} break
}
set remaining [slew_violators]
puts "Slew swaps: [dict size $slew_swapped] drivers in $round rounds, [llength $remaining] pins still over"
dict for {name masters} $slew_swapped {
  puts "  $name [join $masters { to }]"
}

# ------------------------------------------------------------------------------
# Hold by threshold swaps
# ------------------------------------------------------------------------------

# A cell on a short path moves to a slower flavour, the launching register
# included. A swap stays only while every path through the cell keeps the
# setup margin, and an endpoint that no swap mends is left for the report.
set slower {SL L L R}

set hold_swapped [dict create]
set tried [dict create]
set unrepaired [dict create]
for {set round 0} {$round < 400} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set path ""
  foreach candidate_path $paths {
    if {![dict exists $unrepaired [get_full_name [get_property $candidate_path endpoint]]]} {
      set path $candidate_path
      break
    }
  }
  if {$path eq ""} break

  # A swap updates the timer, which frees the path and its points, so the
  # path is read whole before the first swap (r36 stopped on a freed point)
  set endpoint [get_full_name [get_property $path endpoint]]
  set path_slack [get_property $path slack]
  set path_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    lappend path_cells [get_full_name [get_cells -of_objects $pin]]
  }

  set done 0
  foreach cell_name $path_cells {
    set cell [get_cells $cell_name]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $tried $name]} continue
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} continue
    if {[string match ICG* $master]} continue
    set target [[ord::get_db] findMaster $base[dict get $slower $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    dict set tried $name 1
    set setup_before [cell_slack $cell max]
    set hold_before  [cell_slack $cell min]
    $inst swapMaster $target
    if {[cell_slack $cell max] < min($setup_before, $setup_margin) ||
        [cell_slack $cell min] < min($hold_before, $hold_margin)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    dict set hold_swapped $name [list $master [$target getName]]
    set done 1
    break
  }
  if {!$done} {
    dict set unrepaired $endpoint $path_slack
  }
}
puts "Hold swaps: [dict size $hold_swapped] cells in $round rounds"
dict for {name masters} $hold_swapped {
  puts "  $name [join $masters { to }]"
}
puts "Hold endpoints that no swap mends: [dict size $unrepaired]"
dict for {name slack} $unrepaired {
  puts [format "  %-60s %7.2f ps" $name $slack]
}

puts "Routed, after the swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# Every wire stays, so the router's markers and antennas are as before
if {[check_antennas -report_file $build_dir/eco_antennas.rpt] > 0} {
  error "antenna violations after the swaps, see eco_antennas.rpt"
}
check_placement

write_db $build_dir/eco.odb
