# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair after it
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Hold is repaired at the slow and the fast corner together. Both corners must
# exist before the database and its wire parasitics are set up, so this stage
# opens the database itself. The SRAMs have one view, which both corners
# share. Of two releases of a library the first is the one the platform lists.
source [file join [file dirname [info script]] open.tcl]

# The tree and the clock gates are built from SLVT cells, the fastest
# flavour, to keep the insertion delay down. Nothing else may use them.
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

read_db $build_dir/place.odb
read_lef $platform_dir/lef/asap7sc7p5t_28_${clock_flavour}_1x_220121a.lef
set_layers
read_flow_sdc

set block [ord::get_db_block]
source [file join $flow_dir spare_grid.tcl]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. Take the SRAM clock pins off the net now and hang
# them on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend sram_clocks [list $pin [$net getName]]
  $pin disconnect
}
puts "Disconnected [llength $sram_clocks] SRAM clock pins"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The RTL instantiates the smallest gate. On the large banks it drives a long
# wire to the root of its own subtree, so every gate is built as an SLVT gate
# of the next size, which has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$clock_flavour]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates resized: $gates"
detailed_placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at M1-like resistance. The tree is
# routed on M4 to M7, so M5 stands for all of it.
set_wire_rc -clock -layer M5

# The wide banks along the SRAM pins made leaf clusters of 50 um, whose wire
# alone cost 60 ps. Leaves are kept to 20 um.
set clock_buffers [lmap size {8 12f 16f} {string cat BUFx $size _ASAP7_75t_ $clock_flavour}]
repair_clock_inverters

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_$clock_flavour \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The constraints drive every input from a BUFx2, which is slow on the long
# wire to the tree's root. A strong buffer at each clock pin takes that wire,
# and a repeater halfway to the roots splits it.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_core pclk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set pin_x [expr {$x / double($dbu) + 2.0}]
  set pin_y [expr {$y / double($dbu)}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$clock_flavour -net [[$bterm getNet] getName] \
    -location [list $pin_x $pin_y] -buffer_name ${port}_pin_buffer -net_name ${port}_pin

  # insert_buffer numbers the names that it is given, so the new net is found
  # through the buffer on the port
  set pin_net [[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm Y]
  set pin_net [$pin_net getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    set sum_x [expr {$sum_x + $load_x / double($dbu)}]
    set sum_y [expr {$sum_y + $load_y / double($dbu)}]
    incr loads
  }
  set mid_x [expr {($pin_x + $sum_x / $loads) / 2.0}]
  set mid_y [expr {($pin_y + $sum_y / $loads) / 2.0}]
  if {$mid_x - $pin_x > 30.0} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_$clock_flavour -net [$pin_net getName] \
      -location [list $mid_x $mid_y] -buffer_name ${port}_trunk_buffer -net_name ${port}_trunk
  }
}

# ------------------------------------------------------------------------------
# Balancing buffers
# ------------------------------------------------------------------------------

# The port that clocks a net, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm Y]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return ""
}

# Buffer, gate and register clock pins on a net
proc clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] || ([regexp {^(ICG|SDF|DFF)} $master] && $pin eq "CLK")} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Some banks lie in two parts, and a buffer of their subtree between the
# parts drove both over 50 um of wire. Such a buffer is split in two, each
# half at the middle of its own loads. The root beside the gate stays whole,
# since the gate could not drive two halves far apart.
set split_gap 40.0
set dbu [$block getDbUnitsPerMicron]
set splits 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set upper [driver_of [[$inst findITerm A] getNet]]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} continue
  while {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
    set upper [driver_of [[$upper findITerm A] getNet]]
  }
  if {$upper eq "" || ![string match ICG* [[$upper getMaster] getName]]} continue
  set loads [lmap iterm [clock_loads $output] {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  if {[llength $loads] < 2} continue
  set best_gap 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $loads]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set groups [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
      }
    }
  }
  if {$best_gap < $split_gap * $dbu} continue
  set twin [odb::dbInst_create $block [$inst getMaster] clock_split_$splits]
  set twin_net [odb::dbNet_create $block clock_split_net_$splits]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach load [lindex $groups 1] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  foreach buffer [list $inst $twin] group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Split %s, %.1f um between its load groups" [$inst getName] [expr {$best_gap / double($dbu)}]]
  incr splits
}

# The tree builder's delay buffers in series come out. Those that drive
# several loads split a net and stay.
set series_buffers [lmap inst [$block getInsts] {
  if {![string match *delaybuf_*_clk_core [$inst getName]]} continue
  if {[llength [clock_loads [[$inst findITerm Y] getNet]]] != 1} continue
  set inst
}]
foreach inst $series_buffers {
  remove_clock_buffer $inst
}
puts "Delay buffers in series taken out: [llength $series_buffers]"

# Earliest and latest register arrival below each clock pin
proc clock_span {iterm} {
  set inst [$iterm getInst]
  set output [clock_output $inst]
  if {$output eq ""} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set span [list $arrival $arrival]
  } else {
    set span {}
    foreach load [clock_loads [$output getNet]] {
      set child [clock_span $load]
      if {$child eq ""} continue
      if {$span eq ""} {
        set span $child
      } else {
        set span [list [expr {min([lindex $span 0], [lindex $child 0])}] [expr {max([lindex $span 1], [lindex $child 1])}]]
      }
    }
  }
  if {$span ne ""} {
    dict set ::clock_spans $iterm $span
  }
  return $span
}

proc clock_tree_span {port} {
  set ::clock_spans [dict create]
  set span {inf -inf}
  foreach root [clock_loads [[[ord::get_db_block] findBTerm $port] getNet]] {
    lassign [clock_span $root] low high
    set span [list [expr {min([lindex $span 0], $low)}] [expr {max([lindex $span 1], $high)}]]
  }
  return $span
}

proc pad_pin {iterm count} {
  global block pad_master pad_index
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $pad_master delaybuf_pad_$pad_index]
    set output [odb::dbNet_create $block delaynet_pad_$pad_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr pad_index
  }
  $iterm connect $net
}

# Top down, a clock pin gets as many buffers as its earliest register needs
# to reach the floor and its latest allows below the ceiling
proc pad_tree {iterm added} {
  global clock_spans pad_floor pad_ceiling pad_delay pad_count
  if {![dict exists $clock_spans $iterm]} return
  lassign [dict get $clock_spans $iterm] low high
  set count 0
  if {$low + $added < $pad_floor} {
    set room [expr {int(floor(($pad_ceiling - $high - $added) / $pad_delay))}]
    set need [expr {int(ceil(($pad_floor - $low - $added) / $pad_delay))}]
    set count [expr {max(0, min($room, $need))}]
  }
  set output [clock_output [$iterm getInst]]
  set children {}
  if {$output ne ""} {
    set children [clock_loads [$output getNet]]
  }
  if {$count > 0} {
    pad_pin $iterm $count
    incr pad_count $count
    set added [expr {$added + $count * $pad_delay}]
  }
  foreach child $children {
    pad_tree $child $added
  }
}

# The registers are brought within this window, in ps at the slow corner with
# the late derate, below the latest of them. One padding buffer adds about
# pad_delay.
set pad_window 50
set pad_delay 15
set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set pad_index 0
set pad_count 0
proc pad_clock_tree {} {
  global block pad_window pad_ceiling pad_floor pad_count
  estimate_parasitics -placement
  lassign [clock_tree_span clk_core] low high
  puts [format "Before padding, clk_core registers from %.1f to %.1f ps" $low $high]
  set pad_ceiling $high
  set pad_floor [expr {$high - $pad_window}]
  set pad_count 0
  foreach root [clock_loads [[$block findBTerm clk_core] getNet]] {
    pad_tree $root 0.0
  }
  puts "Padding buffers: $pad_count"
}

# The tree builder pads the branches ahead of the clock gates by an estimate
# of each gated subtree, and overshoots, so the padded registers come last.
# A delay buffer is taken out where every register below it stays no earlier
# than its clock's earliest register, less the reach. The latest arrivals
# come down. One buffer per path is taken in a pass.
set trim_margin 5
set trimmed 0
proc trim_delay_buffers {reach passes} {
  global block trim_margin trimmed
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set earliest [dict create]
    set latest [dict create]
    set below [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set net [[$inst findITerm CLK] getNet]
      set path {}
      while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
          if {[string match *delaybuf* [$driver getName]]} {
            lappend path $driver
          }
          set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
          set net [[$driver findITerm CLK] getNet]
        } else {
          break
        }
      }
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {![dict exists $earliest $port] || $arrival < [dict get $earliest $port]} {
        dict set earliest $port $arrival
      }
      if {![dict exists $latest $port] || $arrival > [dict get $latest $port]} {
        dict set latest $port $arrival
      }
      foreach buffer $path {
        if {[dict exists $below $buffer]} {
          lassign [dict get $below $buffer] low high
          dict set below $buffer [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] $port]
        } else {
          dict set below $buffer [list $arrival $arrival $port]
        }
      }
    }
    dict for {port arrival} $earliest {
      puts [format "Pass %d: %s registers from %.1f to %.1f ps" $pass $port $arrival [dict get $latest $port]]
    }

    # The reference is the earliest of the first pass. Reaching below it, only
    # the latest branches are trimmed.
    if {$pass == 0} {
      set reference $earliest
    }
    set candidates {}
    dict for {buffer range} $below {
      lassign $range low high port
      if {$reach > 0 && $high < [dict get $latest $port] - $reach / 2} continue
      set name [$buffer getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$low - $delay >= [dict get $reference $port] + $trim_margin - $reach} {
        lappend candidates [list $buffer $high]
      }
    }

    # Latest first, and none above or below one already taken
    set chosen [dict create]
    set above_chosen [dict create]
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set buffer [lindex $candidate 0]
      if {[dict exists $above_chosen $buffer]} continue
      set ancestors {}
      set net [[$buffer findITerm A] getNet]
      set conflict 0
      while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[dict exists $chosen $driver]} {
          set conflict 1
          break
        }
        lappend ancestors $driver
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} break
        set net [[$driver findITerm $input] getNet]
      }
      if {$conflict} continue
      dict set chosen $buffer 1
      foreach ancestor $ancestors {
        dict set above_chosen $ancestor 1
      }
    }
    if {[dict size $chosen] == 0} break
    foreach buffer [dict keys $chosen] {
      remove_clock_buffer $buffer
    }
    incr trimmed [dict size $chosen]
  }
}

# Delay buffers above early registers come out too, and the padding puts
# back what those registers need, lower in the tree
set_propagated_clock [all_clocks]
pad_clock_tree
trim_delay_buffers 40 1
pad_clock_tree
trim_delay_buffers 0 10
puts "Delay buffers taken out: $trimmed"

# ------------------------------------------------------------------------------
# SRAMs onto the register tree
# ------------------------------------------------------------------------------

# A net is usable when buffers alone lead from it back to the clock port,
# since the SRAM clocks are never gated.
proc root_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

estimate_parasitics -placement

# Mean register arrival of each clock at the slow corner
set arrival_sum [dict create clk_core 0.0 pclk 0.0]
set arrival_count [dict create clk_core 0 pclk 0]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $arrival_count $port]} {
    error "[$inst getName] is not clocked through buffers and gates from a clock port"
  }
  dict incr arrival_count $port
  dict set arrival_sum $port [expr {[dict get $arrival_sum $port] + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
}
dict for {port count} $arrival_count {
  puts [format "Mean register arrival of %s: %.1f ps over %d registers" $port [expr {[dict get $arrival_sum $port] / $count}] $count]
}

# Each SRAM is clocked about this much ahead of the registers' mean, in ps at
# the slow corner. That clears the hold of its inputs, which is 50 ps at every
# corner, while setup to the SRAM keeps over 100 ps. Its own buffer stands
# beside the clock pin, fed from the nearest buffer of the register tree whose
# output arrives early enough for that.
set sram_clock_lead 80
set sram_buffer_delay {30 90}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set port [root_port $output]
  if {$port eq ""} continue
  lappend candidates [list $inst $port [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_flavour]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin net_name
  set sram [$pin getInst]
  set port [root_port [$block findNet $net_name]]
  set target [expr {[dict get $arrival_sum $port] / [dict get $arrival_count $port] - $sram_clock_lead}]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate feeder feeder_port arrival
    if {$feeder_port ne $port} continue
    if {$arrival > $target - [lindex $sram_buffer_delay 0] || $arrival < $target - [lindex $sram_buffer_delay 1]} continue
    lassign [$feeder getLocation] feeder_x feeder_y
    set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $feeder
    }
  }
  if {$best eq ""} {
    error "no $port buffer arrives in time for [$sram getName]"
  }

  # The buffer stands just outside the halo, level with the pin
  set box [$sram getBBox]
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset - [$sram_buffer getWidth] : [$box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  set source_net [[$best findITerm Y] getNet]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%-50s from %-40s %6.1f um away, target %5.1f ps" [$sram getName] [$source_net getName] \
    [expr {$best_distance / double($dbu)}] $target]
  incr index
}
global_connect
set_dont_use [get_lib_cells */*_ASAP7_75t_$clock_flavour]

# ------------------------------------------------------------------------------
# Chain port registers
# ------------------------------------------------------------------------------

# The chain registers of abutted copies face each other, so the north and south
# ones must arrive together. The tree builder balances clock gate branches
# coarsely, so a gate whose chain registers lag the earliest of them by more
# than a buffer delay is moved one buffer up its tree, and so is the clock pin
# of an ungated chain register that lags. Late arrivals stand for the slow
# corner, since the fast one has the early ones.
set chain_cells [concat \
  [get_fanin -to [get_ports {chain_out_data[*] chain_out_valid chain_in_ready}] -startpoints_only -only_cells -flat] \
  [get_fanout -from [get_ports {chain_in_data[*] chain_in_valid chain_out_ready}] -endpoints_only -only_cells -flat]]
set chain_pins [lsort -unique [lmap cell $chain_cells {
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pin] != 1 || [string match ICG* [get_property $cell ref_name]]} continue
  get_full_name $pin
}]]

# A clock pin is moved when its registers lag by more than this, in ps, and
# only while the move leaves them no earlier than the earliest. Moving a pin
# adds its load to a net higher up, which slows the rest of that branch, so
# there is one pass.
set chain_register_spread 12
estimate_parasitics -placement
set groups [dict create]
set earliest inf
foreach name $chain_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set register_pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$register_pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    dict lappend groups [$driver findITerm CLK] $arrival
  } else {
    dict lappend groups $register_pin $arrival
  }
}
dict for {clock_pin arrivals} $groups {
  set first [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set owner [[$clock_pin getInst] getName]
  puts [format "Chain clock of %-40s %3d registers %6.1f to %6.1f ps" $owner [llength $arrivals] $first $latest]
  if {$latest - $earliest <= $chain_register_spread} continue
  set feeder [driver_of [$clock_pin getNet]]
  if {$feeder eq "" || ![string match BUF* [[$feeder getMaster] getName]]} continue
  set name [$feeder getName]
  set saving [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {$first - $saving < $earliest - 5} continue
  set upper [[$feeder findITerm A] getNet]
  # A padding buffer that fed only this pin goes with the move
  if {[llength [clock_loads [$clock_pin getNet]]] == 1} {
    remove_clock_buffer $feeder
  } else {
    $clock_pin disconnect
    $clock_pin connect $upper
  }
  puts [format "  moved up to %s, about %.1f ps earlier" [$upper getName] $saving]
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

detailed_placement

# Port budgets count from the registers' mean arrival, which exists only now
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The hold margin covers the step from estimated to extracted parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
restore_spare_flops
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# ------------------------------------------------------------------------------
# Balance on a global route
# ------------------------------------------------------------------------------

# The placement estimate misses long clock wires. In r14 and r15 the latest
# registers, far groups of two result banks, arrived 33 to 35 ps late through
# the padding buffers above them and about 40 ps of wire from the rest of
# their bank, while 99% of the registers lay within 19 ps of the median. A
# global route ranks the arrivals as the routed block does, so the tree is
# balanced once more on its parasitics, with the layer settings of the route
# stage.
#
# The lowest padding buffer above a late register comes out. It stands beside
# its only load, so no wire changes. Where none may come out, a far group gets
# a copy of its clock gate in place of the buffer at the end of its long wire.
# The copy drives the group's registers directly, so it is fed from the
# nearest ungated net that brings them near the median. No register below a
# change may come earlier than the floor, and the chain port registers, whose
# north and south arrivals are matched, move all together or not at all.

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
global_route
estimate_parasitics -global_routing

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Earliest and latest register below a clock pin, and the number of chain
# port registers among them
proc balance_span {iterm} {
  global balance_spans chain_registers
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    set arrival [pin_arrival $iterm]
    set span [list $arrival $arrival [dict exists $chain_registers [$inst getName]]]
  } else {
    set span {inf -inf 0}
    set output [clock_output $inst]
    if {$output ne ""} {
      foreach load [clock_loads [$output getNet]] {
        lassign [balance_span $load] low high chain
        set span [list [expr {min([lindex $span 0], $low)}] [expr {max([lindex $span 1], $high)}] \
          [expr {[lindex $span 2] + $chain}]]
      }
    }
  }
  dict set balance_spans $iterm $span
  return $span
}

# Clock pins from a register up to the port, each with the buffer or gate
# that drives its net
proc clock_path {register} {
  set path {}
  set pin $register
  while {1} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq ""} break
    lappend path [list $pin $driver]
    set pin [clock_input $driver]
    if {$pin eq ""} break
  }
  return $path
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set chain_registers [dict create]
foreach name $chain_pins {
  dict set chain_registers [[[sta::sta_to_db_pin [get_pins $name]] getInst] getName] 1
}

# Ceiling and floor against the median register arrival of the first pass,
# in ps at the slow corner with the late derate. This global route has no pin
# access and reads about 20 ps earlier than the route stage's. The ceiling
# brings the latest registers down to about the 99th percentile of r15, and
# the window keeps the skew well below its limit. A clock wire longer than
# far_wire, in um, marks a far group.
set balance_ceiling 17
set balance_window  64
set balance_passes  6
set far_wire        40.0
set port_net [[$block findBTerm clk_core] getNet]
set removed_count 0
set copy_count 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set balance_spans [dict create]
  foreach root [clock_loads $port_net] {
    balance_span $root
  }
  set arrivals {}
  dict for {iterm span} $balance_spans {
    if {[is_register [$iterm getInst]]} {
      lappend arrivals [list $iterm [lindex $span 0]]
    }
  }
  set arrivals [lsort -real -index 1 $arrivals]
  if {$pass == 0} {
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 1]
    set ceiling [expr {$median + $balance_ceiling}]
    set floor [expr {$ceiling - $balance_window}]
  }
  set late [lreverse [lmap entry $arrivals {
    if {[lindex $entry 1] <= $ceiling} continue
    set entry
  }]]
  puts [format "Balance pass %d: %d registers from %.1f to %.1f ps, %d above %.1f, floor %.1f" \
    $pass [llength $arrivals] [lindex $arrivals 0 1] [lindex $arrivals end 1] [llength $late] $ceiling $floor]

  # Ungated nets, with their driver and arrival
  set ungated {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [root_port $output] ne "clk_core"} continue
    lappend ungated [list $inst [pin_arrival [$inst findITerm Y]]]
  }

  # Latest first. A change is made once in a pass, and never together with
  # one above or below it.
  set removals [dict create]
  set copies [dict create]
  set above_changed [dict create]
  foreach entry $late {
    set path [clock_path [lindex $entry 0]]
    set below_changed 0
    foreach step $path {
      if {[dict exists $removals [lindex $step 1]] || [dict exists $copies [lindex $step 1]]} {
        set below_changed 1
      }
    }
    if {$below_changed} continue

    set change ""
    foreach step $path {
      lassign $step pin driver
      if {[dict exists $above_changed $driver] || ![string match delaybuf* [$driver getName]]} continue
      if {[llength [clock_loads [$pin getNet]]] != 1} continue
      lassign [dict get $balance_spans $pin] low high chain
      if {$chain != 0 && $chain != [dict size $chain_registers]} continue
      set gain [expr {[pin_arrival $pin] - [pin_arrival [$driver findITerm A]]}]
      if {$low - $gain < $floor} continue
      set change $driver
      dict set removals $driver 1
      break
    }

    # The far group's buffer is the lowest buffer below the gate whose input
    # wire is long
    if {$change eq ""} {
      set gate ""
      set far ""
      foreach step $path {
        lassign $step pin driver
        set inst [$pin getInst]
        if {$far eq "" && [string match BUF* [[$inst getMaster] getName]] && [distance $inst $driver] > $far_wire} {
          set far $inst
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gate $driver
          break
        }
      }
      if {$gate ne "" && $far ne "" && ![dict exists $above_changed $far]} {
        lassign [dict get $balance_spans [$far findITerm A]] low high chain
        set reference [expr {$median - [pin_arrival [$gate findITerm GCLK]] + [pin_arrival [$gate findITerm CLK]]}]
        set feeder ""
        set best inf
        foreach candidate $ungated {
          lassign $candidate inst arrival
          if {$arrival > $reference || $arrival < $reference - 15.0} continue
          if {[distance $inst $far] < $best} {
            set best [distance $inst $far]
            set feeder $inst
          }
        }
        if {$chain == 0 && $feeder ne ""} {
          set change $far
          dict set copies $far [list $gate $feeder]
        }
      }
    }
    if {$change eq ""} continue
    set above 0
    foreach step $path {
      if {$above} {
        dict set above_changed [lindex $step 1] 1
      }
      if {[lindex $step 1] eq $change} {
        set above 1
      }
    }
  }
  if {![dict size $removals] && ![dict size $copies]} break

  foreach buffer [dict keys $removals] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set load [lindex [clock_loads $output] 0]
    puts [format "  %-40s out, above %s" [$buffer getName] [[$load getInst] getName]]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  dict for {far source} $copies {
    lassign $source gate feeder
    set copy [odb::dbInst_create $block [$gate getMaster] gate_copy_$copy_count]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [[$feeder findITerm Y] getNet]
    [$copy findITerm GCLK] connect [[$far findITerm Y] getNet]
    set input [[$far findITerm A] getNet]
    lassign [$far getLocation] x y
    odb::dbInst_destroy $far
    if {![llength [clock_loads $input]]} {
      odb::dbInst_destroy [driver_of $input]
      odb::dbNet_destroy $input
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "  %-40s copy of %s fed from %s" [$copy getName] [$gate getName] [$feeder getName]]
    incr copy_count
  }
  incr removed_count [dict size $removals]
  if {[dict size $copies]} {
    detailed_placement
  }
  global_route
  estimate_parasitics -global_routing
}
puts "Padding buffers taken out: $removed_count, gate copies: $copy_count"

write_db $build_dir/cts.odb
