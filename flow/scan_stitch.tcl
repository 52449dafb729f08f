# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Sixteen scan chains stitched by clock branch
# ------------------------------------------------------------------------------

set stage_input spares
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set core_chains 15

# The port that clocks a pin, traced back through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The flop or port that drives a pin, traced back through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [lindex $bterms 0]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set domain [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain $source]} {
    error "[$inst getName] is clocked from '$source', not clk_core or pclk"
  }
  dict lappend domain $source $inst
}

# First stages of synchronizers: stage1 of a synchronizer module, or a flop fed
# straight from an asynchronous reset port or a flop of the other clock. A
# chain that ends on one would drive scan_out from it, and the crossing would
# no longer be a plain synchronizer.
set first_stage [dict create]
dict for {clock flops} $domain {
  set other [dict get $domain [expr {$clock eq "clk_core" ? "pclk" : "clk_core"}]]
  set foreign [dict create]
  foreach inst $other {
    dict set foreign $inst 1
  }
  foreach inst $flops {
    if {[regexp {sync[^/]*/stage1} [$inst getName]]} {
      dict set first_stage $inst 1
    }
    set source [data_source [$inst findITerm D]]
    if {$source eq ""} continue
    if {[string match *BTerm* $source]} {
      if {[$source getName] in {rst_core_n presetn}} {
        dict set first_stage $inst 1
      }
    } elseif {[dict exists $foreign $source]} {
      dict set first_stage $inst 1
    }
  }
}
puts "Synchronizer first stages: [dict size $first_stage]"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Neighbours in a chain should share a clock branch, or the skew between the
# branches turns each link into a hold repair. Flops are grouped by their
# clock gate, and the ungated ones by tile, since the tree clusters its leaves
# by location. Groups follow each other in a serpentine over vertical strips,
# and so do the flops inside a group. The list is then cut into chains of
# equal count.
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr {round(16.0 * $dbu)}]
set flop_strip  [expr {round(3.0 * $dbu)}]
set tile_size   [expr {round(12.0 * $dbu)}]

proc serpentine {items width} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set strip [expr {$x / $width}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc ordered_flops {flops} {
  global strip_width flop_strip tile_size
  set groups [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set gate [gate_of $inst]
    if {$gate eq ""} {
      set gate "tile [expr {$x / $tile_size}] [expr {$y / $tile_size}]"
    }
    dict lappend groups $gate [list $x $y $inst]
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
  }
  set result {}
  foreach centre [serpentine $centres $strip_width] {
    foreach member [serpentine [dict get $groups [lindex $centre 2]] $flop_strip] {
      lappend result [lindex $member 2]
    }
  }
  puts "[llength $flops] flops in [dict size $groups] clock groups"
  return $result
}

set core_flops [ordered_flops [dict get $domain clk_core]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [ordered_flops [dict get $domain pclk]]

set ordered {}
foreach flops $chains {
  # Move a synchronizer first stage away from the end of its chain
  set end [expr {[llength $flops] - 1}]
  for {set index $end} {$index >= 0 && [dict exists $first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "every flop of a chain is a synchronizer first stage"
  }
  if {$index != $end} {
    set keeper [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $keeper]]
  }
  lappend ordered $flops
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach flops $ordered {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out leaves its constant driver for the last flop of the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  $bterm disconnect
  $bterm connect $previous
  puts [format "Chain %2d: %5d flops" $chain [llength $flops]]
  incr chain
}

# Remove the constant drivers that scan_out had, a tie cell and the buffers
# that synthesis put after it. Each pass drops the tie cells and buffers whose
# output drives nothing, and the next pass finds what fed them. Spare cells
# are marked dont_touch and stay.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} continue
    if {[$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
        incr removed
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      break
    }
  }
}

# Supplies of the buffers that timing-driven placement kept
global_connect

write_db $build_dir/scan_stitch.odb
