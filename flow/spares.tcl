# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell groups on a regular grid
# ------------------------------------------------------------------------------

set stage_input global_place
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir spare_grid.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {name} {
  global db spare_flavour
  set master [$db findMaster ${name}_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "no master ${name}_ASAP7_75t_$spare_flavour"
  }
  return $master
}

# ------------------------------------------------------------------------------
# Free room in the rows
# ------------------------------------------------------------------------------

# Taps, macros and spares already placed are the only cells fixed at this
# stage. The rest are globally placed and legalize around the spares later.
set taken [dict create]
proc mark_taken {inst} {
  global taken
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    mark_taken $inst
  }
}

# The first x at or beyond start where width fits into the row between
# fixed cells, or -1
proc free_x {row start width} {
  global taken
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
  set x [expr {max($x, [$box xMin])}]
  set blocked {}
  if {[dict exists $taken [$box yMin]]} {
    set blocked [dict get $taken [$box yMin]]
  }
  while {$x + $width <= [$box xMax]} {
    set clash ""
    foreach span $blocked {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clash $right
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $site)) * $site}]
  }
  return -1
}

# The row that holds y and reaches x, or NULL
proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Cells are laid side by side from the left end of a run that starts about
# half the run's width west of x
proc place_run {insts x y} {
  global taken
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    error "no row under ($x, $y)"
  }
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set start [free_x $row [expr {$x - $width / 2}] $width]
  if {$start < 0} {
    error "no room for [llength $insts] spare cells in [$row getName] near ($x, $y)"
  }
  set left $start
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    mark_taken $inst
    incr left [[$inst getMaster] getWidth]
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input is held by a tie cell of the group: the inputs of the NAND and
# AOI cells by the tie-high, the rest and the flops' data by the tie-low, so
# that both constants are there for a later fix. Outputs stay open. A flop
# takes its clock from the clock port's net, so the tree builder gives it an
# ungated leaf, and its scan pins join a chain when the chains are stitched.
set high_kinds {NAND2x1 AOI22x1 NAND4xp75}
set clock_net  [dict create clk_core [[$block findBTerm clk_core] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_net   [[$block findBTerm scan_en] getNet]
set groups 0
set cells 0
set protected {}

foreach site [spare_sites $block $spare_pitch] {
  lassign $site group region x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]

  set low  [odb::dbInst_create $block [spare_master [lindex $spare_ties 0]] ${group}_tie_low]
  set high [odb::dbInst_create $block [spare_master [lindex $spare_ties 1]] ${group}_tie_high]
  set low_net  [odb::dbNet_create $block ${group}_low]
  set high_net [odb::dbNet_create $block ${group}_high]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net

  set kinds $spare_gates
  if {$region eq "band"} {
    lappend kinds {*}$spare_band_gates
  }
  set gates {}
  set index 0
  foreach kind $kinds {
    set inst [odb::dbInst_create $block [spare_master $kind] ${group}_[string tolower [regsub {x[p0-9]+$} $kind {}]]_$index]
    set tie [expr {$kind in $high_kinds ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    lappend gates $inst
    incr index
  }

  set clocks [expr {$region eq "strip" ? {clk_core pclk} : {clk_core}}]
  set flops {}
  foreach clock $clocks {
    set flop [odb::dbInst_create $block [spare_master $spare_flop] ${group}_flop_$clock]
    [$flop findITerm D] connect $low_net
    [$flop findITerm SE] connect $scan_net
    [$flop findITerm CLK] connect [dict get $clock_net $clock]
    lappend flops $flop
  }

  # Flops and ties in the row of the site, the common gates in the row above
  # and the band's own gates in the row below
  set row_height [[[row_at $x $y] getSite] getHeight]
  place_run [concat $flops [list $low $high]] $x $y
  place_run [lrange $gates 0 [llength $spare_gates]-1] $x [expr {$y + $row_height}]
  if {[llength $gates] > [llength $spare_gates]} {
    place_run [lrange $gates [llength $spare_gates] end] $x [expr {$y - $row_height}]
  }

  lappend protected {*}$gates $low $high $low_net $high_net
  incr groups
  incr cells [expr {[llength $gates] + [llength $flops] + 2}]
  puts [format "%-10s %-9s at (%7.2f, %7.2f) %2d cells" $group $region \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $gates] + [llength $flops] + 2}]]
}
puts "Spare groups: $groups, spare cells: $cells"

# The optimizer leaves the gates, the ties and the tie nets alone. Supplies
# go first, since global_connect skips a cell marked so. The flops are kept
# to their master by the repair stages (restore_spare_flops).
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
write_db $build_dir/spares.odb
