# ------------------------------------------------------------------------------
# eco1.tcl
# Release 1.2 metal fix on release 1.1's database
# ------------------------------------------------------------------------------

# ECO_STEP is edit, route or attempt. FLOW_SOURCE is the flow folder of
# release 1.1 and FLOW_BUILD the folder of the fix.
set step       $::env(ECO_STEP)
set source_dir $::env(FLOW_SOURCE)
set build_dir  $::env(FLOW_BUILD)
set eco_dir    [file normalize [file dirname [info script]]]
source [file join $eco_dir .. flow settings.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# The new nets keep to these layers, and M1 where a wire reaches a pin
set fix_layers {M2 M3 M4}

# ------------------------------------------------------------------------------
# Common
# ------------------------------------------------------------------------------

# The wire estimate needs the timer's units, which the libraries give
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# The database keeps the netlist's escapes before bus brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_of {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Names as the documents write them, without the database's escapes
proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of every used spare output as the plan lists them
proc read_plan {file} {
  set plan [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] < 2} {
      error "eco1_spares.txt: no load on line '$line'"
    }
    dict set plan [lindex $line 0] [lsort [lrange $line 1 end]]
  }
  close $channel
  return $plan
}

# ------------------------------------------------------------------------------
# Route: attempts of the detailed route
# ------------------------------------------------------------------------------

# The router stops with DRT-1231 on a pin that it finds no access point for.
# In r30 that was a cell of an untouched net next to regions the router had
# reworked. Each attempt runs in a session of its own, since the router
# keeps its design between calls. A pin named by DRT-1231 has its cell's nets
# torn up and routed with the fix in the next attempt. ECO_BLOCKED may name
# such cells ahead, which saves the failing attempt and gives the same route.
if {$step eq "route"} {
  set blocked [expr {[info exists ::env(ECO_BLOCKED)] ? $::env(ECO_BLOCKED) : {}}]
  set routed 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $build_dir/eco1_attempt$attempt.log
    set ::env(ECO_STEP) attempt
    set ::env(ECO_BLOCKED) $blocked
    set status [catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) -log $log [info script] > $build_dir/eco1_attempt$attempt.out 2>@1} message]
    if {!$status} {
      set routed 1
      break
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "detailed route attempt $attempt failed, see $log"
    }
    set pin [string map {\\ ""} $pin]
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "Attempt $attempt stopped on $pin (DRT-1231), its cell's nets are routed again"
    lappend blocked $cell
  }
  if {!$routed} {
    error "no detailed route in three attempts, blocked cells: $blocked"
  }
  puts "Detailed route in attempt $attempt, blocked cells: [llength $blocked] $blocked"
  exit
}

# ------------------------------------------------------------------------------
# Attempt: detailed route of the edited block
# ------------------------------------------------------------------------------

if {$step eq "attempt"} {
  source [file join $eco_dir .. flow netlist.tcl]
  read_db $build_dir/eco1_edit.odb
  set block [ord::get_db_block]

  # Nets of a blocked cell lose their wires and get guides like the fix's
  foreach name $::env(ECO_BLOCKED) {
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "Blocked cell $name: net [$net getName] routed again"
    }
  }

  # Every other wire stays. The router routes only the nets without wires in
  # its first three passes, and after those it repairs markers, which can
  # move old wires next to them.
  # The router's layer range stays that of release 1.1, since the chain pins
  # on M5 and the west pins on M6 lie above a narrower range and the router
  # refuses their nets (DRT-0415). The guides keep the new wires low.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route \
    -output_drc $build_dir/eco1_violations.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

  set antennas [check_antennas -report_file $build_dir/eco1_antennas.rpt]
  set violations 0
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
  }
  puts "Routing violations: $violations, antenna violations: $antennas"
  if {$violations || $antennas} {
    error "the fix is not routed clean"
  }

  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_logic_netlist $build_dir/final.v
  exit
}

# ------------------------------------------------------------------------------
# Edit: spare cells onto the logic
# ------------------------------------------------------------------------------

if {$step ne "edit"} {
  error "ECO_STEP must be edit, route or attempt, not $step"
}
read_db $source_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [read_plan [file join $eco_dir eco1_spares.txt]]

set touched_nets [dict create]
set used_spares  {}

proc use_spare {name} {
  global used_spares
  set inst [find_inst $name]
  if {[lsearch $used_spares $name] >= 0} {
    error "spare $name used twice"
  }
  $inst setDoNotTouch 0
  lappend used_spares $name
  return $inst
}

proc move_pin {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# ------------------------------------------------------------------------------
# No-leaf flag of each engine
# ------------------------------------------------------------------------------

# Groups A and B of each engine's compare, from the plan
set compare_groups {0 {15 14} 1 {16 17} 2 {26 27}}

# The cell that drives an engine's bit 47 into the chain stage: a buffer from
# a tie-low cell in release 1.1
proc bit47_buffer {engine} {
  set net [find_net "result_data\[[expr {64 * $engine + 47}]\]"]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUFx2_* [master_of $driver]]} {
    error "engine $engine bit 47 is not driven by a BUFx2"
  }
  set buffer [$driver getInst]
  set tie [driver_of [[$buffer findITerm A] getNet]]
  if {$tie eq "" || ![string match TIELO* [master_of $tie]]} {
    error "the bit-47 buffer of engine $engine is not on a tie-low net"
  }
  return $buffer
}

# The true and QN nets of a result register bit. Each register drives an
# inverter from QN, whose output is the bit.
proc result_nets {engine bit} {
  set register [find_inst "g_engine\[$engine\].u_engine/result_data\[$bit\]\$_DFF_P_"]
  set inverted [[$register findITerm QN] getNet]
  set true ""
  foreach iterm [$inverted getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [master_of $iterm]]} {
      set true [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$true eq ""} {
    error "result_data\[$bit\] of engine $engine has no inverter on QN"
  }
  return [list $true $inverted [centre $register]]
}

foreach {engine groups} $compare_groups {
  lassign $groups group_a group_b
  set a [format spare_%02d $group_a]
  set b [format spare_%02d $group_b]
  set place_a [centre [find_inst ${a}_nand4_8]]
  set place_b [centre [find_inst ${b}_nand4_8]]
  set buffer [bit47_buffer $engine]

  # Each bit to the nearer group, 16 to A and 12 to B, lower bits to the
  # NAND4 gates on the true outputs
  set bits {}
  for {set bit 11} {$bit <= 38} {incr bit} {
    set place [lindex [result_nets $engine $bit] 2]
    lappend bits [list $bit [expr {[distance $place $place_a] - [distance $place $place_b]}]]
  }
  set bits [lsort -real -index 1 [lsort -integer -index 0 $bits]]
  set bits_a [lsort -integer [lmap entry [lrange $bits 0 15] {lindex $entry 0}]]
  set bits_b [lsort -integer [lmap entry [lrange $bits 16 end] {lindex $entry 0}]]
  puts "Engine $engine: group $group_a takes bits $bits_a, group $group_b takes bits $bits_b"

  set gates [list \
    ${a}_nand4_8 [lrange $bits_a 0 3]  ${a}_nand4_9 [lrange $bits_a 4 7] \
    ${a}_nor4_10 [lrange $bits_a 8 11] ${a}_nor4_11 [lrange $bits_a 12 15] \
    ${b}_nand4_8 [lrange $bits_b 0 3]  ${b}_nand4_9 [lrange $bits_b 4 7] \
    ${b}_nor4_10 [lrange $bits_b 8 11]]
  set term [dict create]
  foreach {gate gate_bits} $gates {
    use_spare $gate
    set polarity [expr {[string match *_nand4_* $gate] ? 0 : 1}]
    foreach pin {A B C D} bit $gate_bits {
      move_pin [pin_of $gate $pin] [lindex [result_nets $engine $bit] $polarity]
    }
    set net [new_net eco1_e${engine}_[string range $gate 6 end]]
    move_pin [pin_of $gate Y] $net
    dict set term $gate $net
  }

  # The four NAND4 terms join in B's second NOR4
  use_spare ${b}_nor4_11
  set upper [new_net eco1_e${engine}_upper]
  foreach pin {A B C D} gate [list ${a}_nand4_8 ${a}_nand4_9 ${b}_nand4_8 ${b}_nand4_9] {
    move_pin [pin_of ${b}_nor4_11 $pin] [dict get $term $gate]
  }
  move_pin [pin_of ${b}_nor4_11 Y] $upper

  # Two NAND2 of the high terms, and the NOR2 of the group nearer the buffer
  use_spare ${a}_nand2_2
  use_spare ${b}_nand2_2
  set left  [new_net eco1_e${engine}_left]
  set right [new_net eco1_e${engine}_right]
  move_pin [pin_of ${a}_nand2_2 A] [dict get $term ${a}_nor4_10]
  move_pin [pin_of ${a}_nand2_2 B] [dict get $term ${a}_nor4_11]
  move_pin [pin_of ${a}_nand2_2 Y] $left
  move_pin [pin_of ${b}_nand2_2 A] [dict get $term ${b}_nor4_10]
  move_pin [pin_of ${b}_nand2_2 B] $upper
  move_pin [pin_of ${b}_nand2_2 Y] $right

  set buffer_place [centre $buffer]
  set join [expr {[distance $place_a $buffer_place] < [distance $place_b $buffer_place] ? $a : $b}]
  use_spare ${join}_nor2_3
  set flag [new_net eco1_e${engine}_no_leaf]
  move_pin [pin_of ${join}_nor2_3 A] $left
  move_pin [pin_of ${join}_nor2_3 B] $right
  move_pin [pin_of ${join}_nor2_3 Y] $flag
  move_pin [$buffer findITerm A] $flag
}

# ------------------------------------------------------------------------------
# ID bit 0
# ------------------------------------------------------------------------------

# The read data bit 0 reaches the bridge's answer mux through one AND2
set read_bit [find_net {reg_read_data[0]}]
set loads [lmap iterm [$read_bit getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] != 1 || ![string match AND2* [master_of [lindex $loads 0]]]} {
  error "reg_read_data\[0\] does not drive one AND2"
}
set answer_pin [lindex $loads 0]

# The register file's OR of word address bits 2 to 5, traced through buffers
proc address_bit {net} {
  while {1} {
    if {[regexp {^reg_address\\\[(\d)\\\]$} [$net getName] -> bit]} {
      return $bit
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [master_of $driver]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set upper_address ""
foreach inst [$block getInsts] {
  if {![string match u_regs/* [$inst getName]] || ![string match OR4* [[$inst getMaster] getName]]} continue
  set address_bits [lsort [lmap pin {A B C D} {address_bit [[$inst findITerm $pin] getNet]}]]
  if {$address_bits eq {2 3 4 5}} {
    set upper_address [[$inst findITerm Y] getNet]
  }
}
if {$upper_address eq ""} {
  error "no OR4 of reg_address bits 2 to 5 in u_regs"
}

# QN of the address registers gives the low bits inverted
set low_address [lmap bit {0 1} {[pin_of "u_bridge/core_address\[$bit\]\$_SDFF_PP0_" QN] getNet}]

use_spare spare_04_nand2_2
use_spare spare_04_inv_0
use_spare spare_04_oai22_5
set low_word   [new_net eco1_id_low]
set read_low   [new_net eco1_id_read_inverted]
set id_read    [new_net eco1_id_read]
move_pin [pin_of spare_04_nand2_2 A] [lindex $low_address 0]
move_pin [pin_of spare_04_nand2_2 B] [lindex $low_address 1]
move_pin [pin_of spare_04_nand2_2 Y] $low_word
move_pin [pin_of spare_04_inv_0 A] $read_bit
move_pin [pin_of spare_04_inv_0 Y] $read_low
move_pin [pin_of spare_04_oai22_5 A1] $low_word
move_pin [pin_of spare_04_oai22_5 A2] $upper_address
move_pin [pin_of spare_04_oai22_5 B1] $read_low
move_pin [pin_of spare_04_oai22_5 Y] $id_read
move_pin $answer_pin $id_read

# ------------------------------------------------------------------------------
# Connections against the plan
# ------------------------------------------------------------------------------

set made [dict create]
foreach name $used_spares {
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [lmap other [[$iterm getNet] getITerms] {expr {[$other isInputSignal] ? [pin_name $other] : [continue]}}]
    dict set made [pin_name $iterm] [lsort $loads]
  }
}
set differ {}
foreach key [lsort -unique [concat [dict keys $made] [dict keys $plan]]] {
  set want [expr {[dict exists $plan $key] ? [dict get $plan $key] : "none"}]
  set have [expr {[dict exists $made $key] ? [dict get $made $key] : "none"}]
  if {$want ne $have} {
    lappend differ "$key: plan $want, made $have"
  }
}
if {[llength $differ]} {
  error "connections differ from eco1_spares.txt:\n[join $differ \n]"
}

# ------------------------------------------------------------------------------
# Wires and guides of the touched nets
# ------------------------------------------------------------------------------

# A touched net loses its wires and its guides. Its new guide is the box of
# its pins on M2 to M4, one gcell wider on each side, and the pin's gcell on
# M1, so the router keeps the new wires to those layers. No cell moves, so
# only metal and via layers can change.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# A box on the gcell grid that covers the given one, widened by a number of
# gcells on each side
proc gcell_box {low_x low_y high_x high_y margin} {
  global grid_x grid_y block
  set die [$block getDieArea]
  set edges {}
  foreach coordinates [list $grid_x $grid_y] low [list $low_x $low_y] high [list $high_x $high_y] limit [list [$die xMax] [$die yMax]] {
    set first 0
    set last [llength $coordinates]
    for {set index 0} {$index < [llength $coordinates]} {incr index} {
      set line [lindex $coordinates $index]
      if {$line <= $low} {
        set first $index
      }
      if {$line >= $high} {
        set last $index
        break
      }
    }
    set first [expr {max(0, $first - $margin)}]
    set last [expr {$last + $margin}]
    lappend edges [lindex $coordinates $first]
    lappend edges [expr {$last < [llength $coordinates] ? [lindex $coordinates $last] : $limit}]
  }
  lassign $edges x0 x1 y0 y1
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

set layer_m1 [$tech findLayer M1]
set fix_tech_layers [lmap name $fix_layers {$tech findLayer $name}]
set guide_count 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  if {[llength $boxes] < 2} {
    puts "Net $name has [llength $boxes] pin, no guide"
    continue
  }
  set low_x  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set low_y  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set span [gcell_box $low_x $low_y $high_x $high_y 1]
  foreach layer $fix_tech_layers above [concat [lrange $fix_tech_layers 1 end] [lindex $fix_tech_layers end]] {
    odb::dbGuide_create $net $layer $above $span 0
    incr guide_count
  }
  foreach box $boxes {
    set guide [odb::dbGuide_create $net $layer_m1 [lindex $fix_tech_layers 0] [gcell_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] 0]
    $guide setIsConnectedToTerm 1
    incr guide_count
  }
}

foreach name $used_spares {
  [find_inst $name] setDoNotTouch 1
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[regexp {^spare_\d+_(high|low)$} $name]} {
    $net setDoNotTouch 1
  }
}

puts "Spare cells used: [llength $used_spares]"
puts "Nets routed again: [dict size $touched_nets], guides: $guide_count"
foreach name [lsort [dict keys $touched_nets]] {
  puts "  $name"
}
write_db $build_dir/eco1_edit.odb
