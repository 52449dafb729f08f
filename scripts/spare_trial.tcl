# ------------------------------------------------------------------------------
# spare_trial.tcl
# Trial metal fix through spare cells on a routed block
# ------------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_trial.tcl, with SCRIPT_ARGS set to
# "STEP SOURCE TRIAL [CELL ...]". STEP is edit or route, SOURCE the flow
# folder of a finished build and TRIAL the folder that the trial writes. The
# nets of each CELL named lose their wires in the edit as well.
if {![llength $argv] && [info exists ::env(SCRIPT_ARGS)]} {
  set argv $::env(SCRIPT_ARGS)
}
if {[llength $argv] < 3 || [lindex $argv 0] ni {edit route}} {
  puts stderr "spare_trial.tcl: expected STEP SOURCE TRIAL \[CELL ...\], got '$argv'"
  exit 2
}
set blocked_cells [lassign $argv step source_dir trial_dir]
set script_dir [file normalize [file dirname [info script]]]
source [file join $script_dir .. flow settings.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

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
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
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

# The net that a pin's cell drives from the given output
proc output_net {inst_name pin} {
  set net [[pin_of $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin drives no net"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Detailed route of the edited block
# ------------------------------------------------------------------------------

if {$step eq "route"} {
  read_db $trial_dir/trial_grt.odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route \
    -output_drc $trial_dir/trial_violations.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

  set antennas [check_antennas -report_file $trial_dir/trial_antennas.rpt]
  set violations 0
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
  }
  puts "Routing violations: $violations, antenna violations: $antennas"

  write_db $trial_dir/trial.odb
  write_def $trial_dir/trial.def

  # The technology file names its LEFs relative to the DEF's folder
  set block [ord::get_db_block]
  set clock_flavour SL
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour [concat $vt_flavours $clock_flavour] {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $trial_dir/trial.lyt \
    --lef-files {*}$lefs \
    --reference-dir $trial_dir
  set gds_files [lmap flavour [concat $vt_flavours $clock_flavour] {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=$trial_dir/trial.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$trial_dir/trial.gds \
    -rd tech_file=$trial_dir/trial.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  # The extractor drops the router's patches in memory, so it comes last
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $trial_dir/trial.spef
  exit
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

read_db $source_dir/final.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
global_route -start_incremental

# Every pin that a fix moves, and the nets whose wires are torn up
set touched_nets [dict create]
set used_spares {}

proc use_spare {name} {
  global used_spares
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  lappend used_spares $name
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
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Hold buffer on a scan link. The worst hold path of the block runs from
# spare_57's flop through hold8239 to the scan input of an SRAM write register
# behind a clock gate. Group 57's BUFx2 goes in series ahead of that input.
set capture {g_engine[1].u_engine/u_row_store/port_data[453]$_DFF_P_}
use_spare spare_57_buf_7
set link [output_net hold8239 Y]
set delayed [new_net spare_trial_hold]
move_pin [pin_of spare_57_buf_7 A] $link
move_pin [pin_of spare_57_buf_7 Y] $delayed
move_pin [pin_of $capture SI] $delayed

# Reset value of RADIUS_INIT bit 0 from 1 to 0. The register's D is the
# enable logic ORed with the synchronized reset, so an inverter and a NOR2
# with that reset give D and not reset.
set register {u_regs/radius_init[0]$_SDFFE_PP1P_}
set data_net [[pin_of $register D] getNet]
set driver ""
foreach iterm [$data_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match AO21* [[$driver getMaster] getName]]} {
  error "RADIUS_INIT bit 0 is not driven by the expected AO21"
}
set reset_net [[$driver findITerm B] getNet]
use_spare spare_05_inv_0
use_spare spare_05_nor2_3
set inverted [new_net spare_trial_reset_inverted]
set cleared  [new_net spare_trial_reset_value]
move_pin [pin_of spare_05_inv_0 A] $data_net
move_pin [pin_of spare_05_inv_0 Y] $inverted
move_pin [pin_of spare_05_nor2_3 A] $inverted
move_pin [pin_of spare_05_nor2_3 B] $reset_net
move_pin [pin_of spare_05_nor2_3 Y] $cleared
move_pin [pin_of $register D] $cleared

# Registered flag of engine 2's result: metric equal to 0xFFFFFFF (no leaf).
# Each result register drives an inverter from QN, so both polarities are at
# hand. Bits 11 to 26 go to four NAND4 on the true outputs and bits 27 to 38
# to three NOR4 on QN, and a NOR4, two NAND2 and a NOR2 of groups 15 and 16
# join the seven terms into the D of group 15's flop.
proc result_nets {bit} {
  set register "g_engine\[2\].u_engine/result_data\[$bit\]\$_DFF_P_"
  set inverted [output_net $register QN]
  set true ""
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set true [[$inst findITerm Y] getNet]
    }
  }
  if {$true eq ""} {
    error "result_data\[$bit\] of engine 2 has no inverter on QN"
  }
  return [list $true $inverted]
}

set terms {}
set bit 11
foreach gate {spare_15_nand4_8 spare_15_nand4_9 spare_16_nand4_8 spare_16_nand4_9} {
  use_spare $gate
  foreach pin {A B C D} {
    move_pin [pin_of $gate $pin] [lindex [result_nets $bit] 0]
    incr bit
  }
  set term [new_net spare_trial_term_$gate]
  move_pin [pin_of $gate Y] $term
  lappend terms $term
}
foreach gate {spare_15_nor4_10 spare_15_nor4_11 spare_16_nor4_10} {
  use_spare $gate
  foreach pin {A B C D} {
    move_pin [pin_of $gate $pin] [lindex [result_nets $bit] 1]
    incr bit
  }
  set term [new_net spare_trial_term_$gate]
  move_pin [pin_of $gate Y] $term
  lappend terms $term
}
if {$bit != 39} {
  error "the compare took bits 11 to [expr {$bit - 1}]"
}

use_spare spare_16_nor4_11
set upper [new_net spare_trial_upper]
foreach pin {A B C D} term [lrange $terms 0 3] {
  move_pin [pin_of spare_16_nor4_11 $pin] $term
}
move_pin [pin_of spare_16_nor4_11 Y] $upper

use_spare spare_15_nand2_2
use_spare spare_16_nand2_2
use_spare spare_15_nor2_3
set left  [new_net spare_trial_left]
set right [new_net spare_trial_right]
set flag  [new_net spare_trial_flag]
move_pin [pin_of spare_15_nand2_2 A] $upper
move_pin [pin_of spare_15_nand2_2 B] [lindex $terms 4]
move_pin [pin_of spare_15_nand2_2 Y] $left
move_pin [pin_of spare_16_nand2_2 A] [lindex $terms 5]
move_pin [pin_of spare_16_nand2_2 B] [lindex $terms 6]
move_pin [pin_of spare_16_nand2_2 Y] $right
move_pin [pin_of spare_15_nor2_3 A] $left
move_pin [pin_of spare_15_nor2_3 B] $right
move_pin [pin_of spare_15_nor2_3 Y] $flag
use_spare spare_15_flop_clk_core
move_pin [pin_of spare_15_flop_clk_core D] $flag

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

# The router can stop on a pin without access point next to the new wires, on
# a net that the fix does not touch (DRT-1231). The nets of such a cell are
# routed again with the rest.
foreach name $blocked_cells {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# A net whose pins changed loses its wires and is routed again. Every other
# wire stays, and no cell moves, so only metal and via layers can change.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $used_spares {
  [find_inst $name] setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $trial_dir/trial_congestion.rpt

puts "Spare cells used: [llength $used_spares]"
puts "Nets rerouted: [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts "  $name"
}
write_db $trial_dir/trial_grt.odb
