# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against the floorplan and scan plan
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_grid.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc judge {name passed detail} {
  global failures
  puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# The driver of a net, traced back through buffers: an instance pin or a port
proc source_of {net} {
  while {$net ne "NULL"} {
    set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    if {[llength $bterms]} {
      return [lindex $bterms 0]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Fill and decap of a finished block do not count
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
lassign $placed_utilization low high
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (planned %g to %g%%)" $utilization $core_area $low $high]

set aspect [expr {double([$die dx]) / [$die dy]}]
judge aspect [expr {abs($aspect - $die_aspect) <= 0.01}] [format "die %.3f x %.3f um, %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
judge macro_count [expr {[llength $macros] in {7 9}}] "[llength $macros] macros (three or four engines and the table)"

set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_end [expr {[$core xMin] + round($strip_width * 1.5 * $dbu)}]
set pairs [dict create]
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] - $halo >= [$core xMin] && [$box yMin] - $halo >= [$core yMin] &&
                    [$box xMax] + $halo <= [$core xMax] && [$box yMax] + $halo <= [$core yMax]}]
  judge macro_inside $inside "$name with its ${macro_halo} um halo"
  judge macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"

  # No row may enter the halo
  set crossing {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
        [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      lappend crossing [$row getName]
    }
  }
  judge macro_keepout [expr {![llength $crossing]}] "$name, rows in halo: [llength $crossing]"

  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    judge macro_orient [expr {[$inst getOrient] eq "MY" && [$box xMax] <= $strip_end}] \
      "$name [$inst getOrient] in the west strip, pins east"
  } elseif {[regexp {engine\D*(\d+)} $name -> engine]} {
    dict lappend pairs $engine $inst
  }
}
dict for {engine rams} $pairs {
  set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
  lassign $rams west east
  set north [expr {[[$west getBBox] yMin] > $centre_y}]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  judge macro_orient [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    "engine $engine: [$west getOrient] and [$east getOrient], pins facing"
  judge macro_row [expr {$north == ($engine < 2)}] "engine $engine on the [expr {$north ? "north" : "south"}] edge"
  judge macro_channel [expr {$gap >= $engine_channel - 0.5 && $gap <= 1.5 * $engine_channel}] \
    [format "engine %d channel %.2f um" $engine $gap]
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
      lappend unpowered [$inst getName]
      break
    }
  }
}
judge supply_pins [expr {![llength $unpowered]}] "cells with a supply pin off VDD or VSS: [llength $unpowered] [lrange $unpowered 0 2]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set wrong {}
set places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[string match chain_in_* $name]} {
    set planned [list south [list $chain_layer]]
  } elseif {[string match chain_out_* $name]} {
    set planned [list north [list $chain_layer]]
  } else {
    set planned [list west $west_layers]
  }
  if {$side ne [lindex $planned 0] || $layer ni [lindex $planned 1]} {
    lappend wrong "$name on $side $layer"
  }
  dict set places $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
judge pin_sides [expr {![llength $wrong]}] "[dict size $places] pins; misplaced: [lrange $wrong 0 4]"

set unmatched {}
dict for {name x} $places {
  if {![regsub {^chain_in_} $name {} suffix]} continue
  set partner [dict get {data chain_out_data valid chain_out_valid ready chain_out_ready} [regsub {\[.*} $suffix {}]]
  set partner $partner[regsub {^[a-z]+} $suffix {}]
  if {![dict exists $places $partner] || [dict get $places $partner] != $x} {
    lappend unmatched $name
  }
}
judge chain_offsets [expr {![llength $unmatched]}] "chain_in and chain_out pins at equal x; unmatched: [lrange $unmatched 0 4]"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set within 1
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $bottom < 1 || $top > 7} {
    set within 0
  }
}
judge signal_layers $within "signals $signal_layers, clocks $clock_layers, both within M1 to M7"
set grid_layers_used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # Via stacks leave small fill pads on the layers they cross
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set grid_layers_used [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set straps [lsort [dict keys $grid_layers_used]]
set stray [lmap layer $straps {expr {$layer in [concat M1 M2 $grid_layers] ? [continue] : $layer}}]
judge grid_layers [expr {![llength $stray] && "M8" in $straps && "M9" in $straps}] "supply wires on $straps"

set signal_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend signal_wires [$net getName]
      break
    }
  }
}
judge signal_wires [expr {![llength $signal_wires]}] "signal nets above M7: [llength $signal_wires]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_en [$block findBTerm scan_en]
set plain {}
set loose {}
set flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } else {
      incr gates
    }
    if {[source_of [[$inst findITerm SE] getNet]] ne $scan_en} {
      lappend loose [$inst getName]
    }
  }
}
judge scan_flops [expr {![llength $plain] && [llength $flops]}] "[llength $flops] scan flops, plain flops: [llength $plain]"
judge scan_enable [expr {![llength $loose]}] "SE of $gates clock gates and every flop on scan_en; others: [lrange $loose 0 4]"

# Chains, from each scan_out back to its scan_in
set lengths {}
set seen [dict create]
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set length 0
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [source_of [$bterm getNet]]
  while {$driver ne "" && ![string match *BTerm* $driver]} {
    set inst [$driver getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$driver getMTerm] ne [[$inst getMaster] findMTerm QN]} break
    if {[dict exists $seen $inst]} break
    dict set seen $inst $chain
    incr length
    set driver [source_of [[$inst findITerm SI] getNet]]
  }
  if {$driver eq "" || ![string match *BTerm* $driver] || [$driver getName] ne "scan_in\[$chain\]"} {
    lappend broken $chain
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge scan_chains [expr {![llength $broken] && [dict size $seen] == [llength $flops]}] \
  "[dict size $seen] of [llength $flops] flops on chains; broken chains: $broken"
judge scan_balance [expr {$spread <= 1}] "chains 0 to 14: [lrange $core_lengths 0 end], chain 15: [lindex $lengths 15]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups by name, each cell with its kind: the master without its drive and
# flavour, and a flop with its clock
set placed_groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  dict lappend placed_groups $group $inst
}

# Planned sites and contents. Every planned group must be there with its
# cells by kind, and no other.
set planned [dict create]
foreach site [spare_sites $block $spare_pitch] {
  lassign $site group region x y
  set kinds [concat $spare_ties $spare_gates [list "$spare_flop clk_core"]]
  if {$region eq "strip"} {
    lappend kinds "$spare_flop pclk"
  } elseif {$region eq "band"} {
    lappend kinds {*}$spare_band_gates
  }
  dict set planned $group [list $region $x $y [lsort $kinds]]
}

proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
    return $master
  }
  if {[regexp {_flop_(\w+)$} [$inst getName] -> clock]} {
    return "$kind $clock"
  }
  return $kind
}

set missing {}
set wrong_kinds {}
set flavours {}
dict for {group entry} $planned {
  if {![dict exists $placed_groups $group]} {
    lappend missing $group
    continue
  }
  set kinds [lsort [lmap inst [dict get $placed_groups $group] {spare_kind $inst}]]
  if {$kinds ne [lindex $entry 3]} {
    lappend wrong_kinds $group
  }
  foreach inst [dict get $placed_groups $group] {
    if {![string match *_ASAP7_75t_$spare_flavour [[$inst getMaster] getName]]} {
      lappend flavours [$inst getName]
    }
  }
}
set extra [lmap group [dict keys $placed_groups] {expr {[dict exists $planned $group] ? [continue] : $group}}]
set spare_count 0
dict for {group members} $placed_groups {
  incr spare_count [llength $members]
}
judge spare_groups [expr {[dict size $planned] && ![llength $missing] && ![llength $extra]}] \
  "[dict size $placed_groups] of [dict size $planned] planned groups, $spare_count cells; missing: [lrange $missing 0 4], unplanned: [lrange $extra 0 4]"
judge spare_kinds [expr {![llength $wrong_kinds] && ![llength $flavours]}] \
  "groups with other kinds: [lrange $wrong_kinds 0 4], other flavours: [lrange $flavours 0 4]"

# Each cell lies near its site and is fixed there: within one cell run of
# the site across, and in the site's row or the rows next to it
set astray {}
set loose_cells {}
dict for {group entry} $planned {
  if {![dict exists $placed_groups $group]} continue
  lassign $entry region x y
  foreach inst [dict get $placed_groups $group] {
    set box [$inst getBBox]
    set cell_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cell_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($cell_x - $x) > 5.0 || abs($cell_y - $y) > 0.6} {
      lappend astray [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose_cells [$inst getName]
    }
  }
}
judge spare_grid [expr {![llength $astray] && ![llength $loose_cells]}] \
  "pitch $spare_pitch um; cells off their site: [lrange $astray 0 4], not fixed: [lrange $loose_cells 0 4]"

# Every input of a spare gate, and each spare flop's D, is on a tie cell of
# its own group. A gate's output drives nothing.
set untied {}
set loaded {}
dict for {group members} $placed_groups {
  foreach inst $members {
    set kind [spare_kind $inst]
    if {[string match TIE* $kind]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($pin eq "D" || ![string match SDFH* $kind])} {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ${group}_tie_* [[$other getInst] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend untied [$inst getName]/$pin
        }
      }
      if {[$iterm isOutputSignal] && ![string match SDFH* $kind] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend loaded [$inst getName]/$pin
        }
      }
    }
  }
}
judge spare_ties [expr {![llength $untied]}] "spare inputs not on a tie cell of their group: [llength $untied] [lrange $untied 0 4]"
judge spare_outputs [expr {![llength $loaded]}] "spare gate outputs with a load: [llength $loaded] [lrange $loaded 0 4]"

# A spare flop's output feeds only the chain: scan inputs and scan_out
# ports, through buffers
proc chain_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} continue
    if {[string match BUF* $master] && [chain_only [[$inst findITerm Y] getNet]]} continue
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  return 1
}

# The clock port of a flop, through buffers only, so a gated leaf gives none
proc ungated_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Gates, ties and tie nets are dont_touch from the start. The flops are
# marked at the end of the global-route stage, so a routed block holds them
# marked too.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set off_chain {}
set clocked {}
set unprotected {}
dict for {group members} $placed_groups {
  foreach inst $members {
    set kind [spare_kind $inst]
    if {[string match SDFH* $kind]} {
      set clock [lindex $kind 1]
      if {![dict exists $seen $inst] || [[$inst findITerm QN] getNet] eq "NULL" || ![chain_only [[$inst findITerm QN] getNet]]} {
        lappend off_chain [$inst getName]
      }
      if {[ungated_port [$inst findITerm CLK]] ne $clock} {
        lappend clocked [$inst getName]
      }
      if {$routed && ![$inst isDoNotTouch]} {
        lappend unprotected [$inst getName]
      }
    } else {
      if {![$inst isDoNotTouch]} {
        lappend unprotected [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* $kind] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
          lappend unprotected [[$iterm getNet] getName]
        }
      }
    }
  }
}
judge spare_protection [expr {![llength $unprotected]}] \
  "[expr {$routed ? "routed, flops included" : "before routing, flops free"}]; not dont_touch: [llength $unprotected] [lrange $unprotected 0 4]"
judge spare_chains [expr {![llength $off_chain]}] "spare flops off a chain or loaded beyond it: [llength $off_chain] [lrange $off_chain 0 4]"
judge spare_clocks [expr {![llength $clocked]}] "spare flops not on an ungated leaf of their clock: [llength $clocked] [lrange $clocked 0 4]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
