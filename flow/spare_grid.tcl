# ------------------------------------------------------------------------------
# spare_grid.tcl
# Spare group contents and sites
# ------------------------------------------------------------------------------

# Group contents, in the main logic's threshold flavour. Groups in the west
# strip take a second flop, on pclk. Groups in the band take four-input
# gates for wide compares at the engines' results, and a stronger buffer to
# repeat a long wire.
set spare_flavour    L
set spare_gates      {INVx1 INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1 BUFx2}
set spare_band_gates {NAND4xp75 NAND4xp75 NOR4xp75 NOR4xp75 BUFx4}
set spare_flop    SDFHx1
set spare_ties    {TIELOx1 TIEHIx1}
set spare_pitch   20.0

# Regions of standard cells, found from the macros as the floorplan places
# them: the west strip, the band between the SRAM rows, and each open stretch
# of the north and south rows (the engine channels and the south row beside
# engine 2). Each is a list of name, x0, y0, x1, y1 in um.
proc spare_regions {block} {
  global macro_halo
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left   [expr {[$core xMin] / double($dbu)}]
  set core_right  [expr {[$core xMax] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top    [expr {[$core yMax] / double($dbu)}]

  set row_stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {![regexp {engine\D*(\d+)} [$inst getName] -> engine]} {
      error "no engine index in [$inst getName]"
    }
    set box [$inst getBBox]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    lappend row_stores [concat $rect $engine]
  }
  if {![llength $row_stores]} {
    error "no row-store SRAM found"
  }

  set ram_left     $core_right
  set north_bottom $core_top
  set south_top    $core_bottom
  set north {}
  set south {}
  foreach rect $row_stores {
    lassign $rect x0 y0 x1 y1 engine
    set ram_left [expr {min($ram_left, $x0)}]
    if {$y0 > ($core_bottom + $core_top) / 2} {
      set north_bottom [expr {min($north_bottom, $y0)}]
      lappend north [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}] $engine]
    } else {
      set south_top [expr {max($south_top, $y1)}]
      lappend south [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}] $engine]
    }
  }

  set regions [list [list strip $core_left $core_bottom $ram_left $core_top]]
  lappend regions [list band $ram_left $south_top $core_right $north_bottom]

  # An open stretch between the two SRAMs of one engine is that engine's
  # channel. Stretches narrower than this hold no group.
  set narrowest 10.0
  foreach {row blocked y0 y1} [list north $north $north_bottom $core_top south $south $core_bottom $south_top] {
    set x $ram_left
    set previous ""
    set index 0
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span left right engine
      if {$left - $x >= $narrowest} {
        if {$engine eq $previous} {
          lappend regions [list "channel $engine" $x $y0 $left $y1]
        } else {
          lappend regions [list "$row $index" $x $y0 $left $y1]
          incr index
        }
      }
      set x [expr {max($x, $right)}]
      set previous $engine
    }
    if {$core_right - $x >= $narrowest} {
      lappend regions [list "$row $index" $x $y0 $core_right $y1]
    }
  }
  return $regions
}

# Sites of a regular grid in each region: the region is cut into the fewest
# equal cells no larger than pitch in either direction, with a site at the
# centre of each. A site whose group would lie in a macro halo, or off the
# rows, is dropped. Returns a list of group name, region, x and y in um.
proc spare_sites {block pitch} {
  global macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set halos {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }

  # A group takes about 3 x 1 um around its site
  set reach_x 2.0
  set reach_y 0.6
  set sites {}
  set index 0
  foreach region [spare_regions $block] {
    lassign $region name x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch - 1e-9))}]
    set lines   [expr {int(ceil(($y1 - $y0) / $pitch - 1e-9))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $step_x}]
        set y [expr {$y0 + ($line + 0.5) * $step_y}]
        set clear 1
        foreach halo $halos {
          lassign $halo hx0 hy0 hx1 hy1
          if {$x + $reach_x > $hx0 && $x - $reach_x < $hx1 && $y + $reach_y > $hy0 && $y - $reach_y < $hy1} {
            set clear 0
          }
        }
        if {!$clear} continue
        lappend sites [list [format "spare_%02d" $index] $name $x $y]
        incr index
      }
    }
  }
  return $sites
}

# A spare flop may not be marked dont_touch while repair still buffers the
# nets that it shares with the block (scan_en, the scan ports), since repair
# stops on such a net. It is put back to its planned master after each
# repair, before the cells are legalized, and is marked once the last repair
# that adds buffers is done.
proc restore_spare_flops {} {
  global spare_flop spare_flavour
  set master [[ord::get_db] findMaster ${spare_flop}_ASAP7_75t_$spare_flavour]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} continue
    if {[$inst getMaster] ne $master} {
      puts "Spare flop [$inst getName] back from [[$inst getMaster] getName]"
      $inst swapMaster $master
      incr restored
    }
  }
  return $restored
}
