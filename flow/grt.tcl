# ------------------------------------------------------------------------------
# grt.tcl
# Global route, repair on its parasitics, antennas
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Hold is repaired at the slow and the fast corner together. Both corners must
# exist before the database and its wire parasitics are set up, so this stage
# opens the database itself. The SRAMs have one view, which both corners
# share. Of two releases of a library the first is the one the platform lists.
source [file join [file dirname [info script]] open.tcl]

# The clock tree is SLVT, and nothing else may use that flavour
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

read_db $build_dir/cts.odb
source [file join $flow_dir spare_grid.tcl]
set_layers
set_dont_use [get_lib_cells */*_ASAP7_75t_$clock_flavour]

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the wires are estimated first
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Cell pins and rails fill M1, so signal wires start on M2. M8 and M9 carry
# the grid alone.
set_routing_layers -signal M2-M7 -clock $clock_layers

# With one adjustment of 0.25 on every layer, global route loaded M2 to 41%,
# M3 to 35% and M7 to 2%, and detailed routing left 31,476 violations after
# its first pass of an hour. The lower layers, which also hold the pin access
# and the grid's via stacks, are held back so that long wires rise.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

# A failed route still leaves its congestion map and database for a look
set ::env(QT_QPA_PLATFORM) offscreen
pin_access
set failed [catch {global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose} message]
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $build_dir/grt_congestion.png
if {$failed} {
  write_db $build_dir/grt_failed.odb
  error $message
}

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The global-route parasitics make the clock tree slower than the placement
# estimate did, and scan inputs lost up to 33 ps of hold on the way. With the
# SRAMs clocked ahead of their registers their inputs need no more repair.
# The routed, extracted block came out 10 ps worse in setup and up to 14 ps
# worse in hold than this stage's estimate, and 7 pins over the slew limit,
# hence the margins. A hold margin of 15 ps took 5,254 buffers, since about
# 5,000 scan paths lie between 10 and 15 ps at FF. With 10 ps about 300
# endpoints are repaired here, and the few that the route takes below zero
# are left to the threshold swaps of the routed repair.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100

# The scan inputs carry nothing in operation and are false paths there, but
# their hold in shift mode is the same check, so it is repaired here too. An
# exception is taken back only as a whole, so the false path returns for
# setup alone.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# The scan inputs' long wires come out faster routed than on this estimate.
# In r14 the 130 um wire from scan_in[6] to the first register of chain 6
# got no buffer here, with 15 ps of extra margin, and then missed hold by
# 8.3 ps in the routed repair, so the estimate was at least 33 ps too slow.
# No threshold swap can mend a path whose only cell is the RVT input buffer.
# The repair of the scan inputs therefore aims 40 ps further: in this stage
# alone their minimum input delay is taken 40 ps earlier, and it is put back
# after the repair, so the later stages time them as written.
set references [dict create clk_core [at_mean_arrival clk_core] pclk [at_mean_arrival pclk]]
set scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "clk_core" : "pclk"}]
  lappend scan_inputs [list [get_ports "scan_in\[$chain\]"] [dict get $references $clock]]
}
foreach scan_input $scan_inputs {
  lassign $scan_input port reference
  set_input_delay {*}$reference -min -40 $port
}
repair_timing -hold -hold_margin 10
foreach scan_input $scan_inputs {
  lassign $scan_input port reference
  set_input_delay {*}$reference -min 0 $port
}
restore_spare_flops
# In r16 one repair buffer found no free site within the legalizer's default
# reach of 500 sites and 100 rows, about 27 um, so the reach is 60 um.
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit states no antenna rules and has no diode cell, so a violation could
# only come from a changed LEF, and stops the flow.
if {[check_antennas -report_file $build_dir/grt_antennas.rpt] > 0} {
  error "antenna violations after global route, see grt_antennas.rpt"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# No later step adds buffers, so the spare flops are now held like the other
# spares
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build_dir/grt.odb
