# ------------------------------------------------------------------------------
# netlist.tcl
# The masters that a written netlist leaves out
# ------------------------------------------------------------------------------

# Taps, fillers and decaps are physical only: they have no logic and some have
# no Liberty cell, so a netlist that keeps them cannot be read for timing. The
# masters are taken from the database, since get_lib_cells finds only those
# with a Liberty cell loaded in the session (in r21 no filler was removed).
proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} continue
      set spacer [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* [$master getType]]}]
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {$spacer || !$signal} {
        lappend names [$master getName]
      }
    }
  }
  if {![llength $names]} {
    error "no physical-only master found in the database"
  }
  return $names
}

# Writes the netlist without physical-only cells, and fails if one is left
proc write_logic_netlist {file} {
  set masters [physical_only_masters]
  write_verilog -remove_cells $masters $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  # Checked by name, apart from the list above, so that a master the list
  # misses is still found
  if {[regexp {\m(FILLER|TAPCELL|DECAP)\w*} $text master]} {
    error "$file still holds $master cells"
  }
  puts "[file tail $file]: [llength $masters] physical-only masters left out"
}
