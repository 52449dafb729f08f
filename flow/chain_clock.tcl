# ------------------------------------------------------------------------------
# chain_clock.tcl
# Chain port registers matched by clock threshold swaps
# ------------------------------------------------------------------------------

# openroad -exit -no_init flow/chain_clock.tcl, with SCRIPT_ARGS set to
# "DATABASE SPEF OUTPUT". Run by the repair stage on the routed block.
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] != 3} {
  puts stderr "chain_clock.tcl: expected DATABASE SPEF OUTPUT, got '$argv'"
  exit 2
}
lassign $argv database spef output

# ------------------------------------------------------------------------------
# Slow corner
# ------------------------------------------------------------------------------

# The arrivals are judged at the slow corner alone, as the clock check does,
# and the tree's SLVT buffers need their library ahead of the database
source [file join [file dirname [info script]] settings.tcl]
foreach family {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib*]] 0]
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
read_db $database
set_layers
read_flow_sdc
read_spef $spef
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain port registers
# ------------------------------------------------------------------------------

# The registers behind the chain ports on both edges, as the clock check
# finds them
set chain [dict create]
foreach cell [concat \
  [get_fanin  -to   [get_ports {chain_out_data[*] chain_out_valid}] -startpoints_only -only_cells -flat] \
  [get_fanout -from [get_ports chain_out_ready] -endpoints_only -only_cells -flat] \
  [get_fanout -from [get_ports {chain_in_data[*] chain_in_valid}] -endpoints_only -only_cells -flat] \
  [get_fanin  -to   [get_ports chain_in_ready] -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set chain [$inst getName] $inst
  }
}
if {![dict size $chain]} {
  error "chain_clock.tcl: no chain port registers found"
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  error "chain_clock.tcl: [$inst getName] has no CLK pin"
}

# Midway between early and late, which leaves the OCV derates out
proc arrival {inst} {
  set pin [get_pins [[clock_pin $inst] getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc arrivals {} {
  global chain
  set result [dict create]
  dict for {name inst} $chain {
    dict set result $name [arrival $inst]
  }
  return $result
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ------------------------------------------------------------------------------
# Clock cells that serve chain registers only
# ------------------------------------------------------------------------------

proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers below a clock cell, through further buffers and gates
proc sinks {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_clock_cell $load]} {
      lappend found {*}[sinks $load]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$load getName]
    }
  }
  return $found
}

# The clock cells above a register, nearest the root first, that clock no
# register outside the chain. Spare cells are left alone.
proc exclusive_cells {inst} {
  global chain
  set cells {}
  set net [[clock_pin $inst] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_clock_cell $driver] || [$driver isDoNotTouch]} break
    set outside 0
    foreach name [sinks $driver] {
      if {![dict exists $chain $name]} {
        set outside 1
        break
      }
    }
    if {$outside} break
    set cells [linsert $cells 0 $driver]
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# The earliest register's branch is slowed by one threshold step at a time,
# as high in its branch as a cell serves chain registers only. A swap stays
# while the spread falls. The flavours share footprint and pins, so no wire
# changes. Half the specification's 20 ps is the aim, which leaves room for
# the extraction of the finished block.
set goal    10.0
set slower  {SL L L R}
set current [arrivals]
set before  [spread $current]
set tried   [dict create]
set swaps   {}
puts [format "Chain port registers: %d, spread %.1f ps" [dict size $chain] $before]

for {set round 0} {$round < 40} {incr round} {
  set spread_now [spread $current]
  if {$spread_now <= $goal} break
  set earliest [lindex [lsort -real -stride 2 -index 1 $current] 0]
  set swapped 0
  foreach inst [exclusive_cells [dict get $chain $earliest]] {
    set master [[$inst getMaster] getName]
    if {[dict exists $tried [$inst getName],$master]} continue
    dict set tried [$inst getName],$master 1
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} continue
    set target [$db findMaster $base[dict get $slower $flavour]]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $target
    set next [arrivals]
    if {[spread $next] >= $spread_now} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend swaps [list [$inst getName] $master [$target getName] [spread $next]]
    set current $next
    set swapped 1
    break
  }
  if {!$swapped} break
}

foreach swap $swaps {
  lassign $swap name from to after
  puts [format "  %-50s %s to %s, spread %.1f ps" $name $from $to $after]
}
set values [dict values $current]
puts [format "Chain port registers: %d swaps, spread %.1f ps (%.1f to %.1f ps)" [llength $swaps] \
  [spread $current] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

write_db $output
