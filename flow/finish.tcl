# ------------------------------------------------------------------------------
# finish.tcl
# Fill, final views, extraction and GDS
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Final timing is reported at the slow and the fast corner. Both corners must
# exist before the database is read, so this stage opens the database itself.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] netlist.tcl]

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

read_db $build_dir/eco.odb
set_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill must match the threshold implant beside it, so every flavour in the
# database gets its own fill cells. Decap cells are left out, because placed
# after routing they can come too close to the wires.
set fill_masters {}
foreach flavour [concat $vt_flavours $clock_flavour] {
  foreach name {FILLER FILLERxp5} {
    set master ${name}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend fill_masters $master
    }
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Every row is full when the cells cover exactly the row area
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area != $row_area} {
  error [format "rows hold %.3f um2 of cells in %.3f um2" \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$row_area / double($dbu * $dbu)}]]
}
puts "Every row is filled"

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------

# A placement buffer put in front of a port buffer can leave the port's name on
# the internal net, and a netlist written from the database then joins that
# net to the port (chain_in_ready in r21). Each port's net takes the name of
# its port, and the internal net a new one.
foreach bterm [$block getBTerms] {
  set net  [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set index 0
    while {[$block findNet "${name}_core$index"] ne "NULL"} {
      incr index
    }
    $other rename "${name}_core$index"
  }
  puts "Port net [$net getName] renamed $name"
  $net rename $name
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def

write_logic_netlist $build_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder. With any
# other base the stream loses its vias with only a warning.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour [concat $vt_flavours $clock_flavour] {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build_dir

# The SRAMs have no layout and stay empty cells, a black box to the decks
set gds_files [lmap flavour [concat $vt_flavours $clock_flavour] {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Extraction and timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Extraction alone leaves the timer on the placement estimate. The reports
# below see the wires only once the SPEF is read back, and each corner reads
# it, since one read serves the first corner only.
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/final.spef
}

# The SDC picks the register for the port delays from the clock arrivals as
# it is read, so it comes after the SPEF.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# that. Take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -corner slow -voltage [dict get {VDD 0.63 VSS 0.0} $net]
  analyze_power_grid -net $net -corner slow -error_file $build_dir/final_ir_$net.rpt
}
