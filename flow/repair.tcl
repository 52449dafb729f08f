# ------------------------------------------------------------------------------
# repair.tcl
# Port buffers, electrical repair and setup repair
# ------------------------------------------------------------------------------

set stage_input scan_stitch
source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

# A buffer at every switching port
buffer_ports -inputs -outputs

repair_design
repair_timing -setup -repair_tns 100

source [file join $flow_dir spare_grid.tcl]
restore_spare_flops

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Supplies of the buffers added by repair
global_connect

write_db $build_dir/repair.odb
