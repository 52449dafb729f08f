# ------------------------------------------------------------------------------
# spare_wire.tcl
# Delay of a spare driver over a wire at SS
# ------------------------------------------------------------------------------

# openroad -exit -no_init scripts/spare_wire.tcl, with SCRIPT_ARGS set to
# the driving cell (INVx1, BUFx2 or BUFx4) and the wire lengths in um.
# The wire is the flow's signal estimate (setRC.tcl), lumped at the driver
# for the cell delay, and its own delay is the Elmore delay into one NAND2
# input.
if {![info exists ::env(SCRIPT_ARGS)] || [llength $::env(SCRIPT_ARGS)] < 2} {
  puts stderr "spare_wire.tcl: expected a driving cell and wire lengths in SCRIPT_ARGS"
  exit 2
}
set lengths [lassign $::env(SCRIPT_ARGS) driver_cell]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach family {INVBUF SIMPLE} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]] 0]
}

set netlist [file join /tmp spare_wire.[pid].v]
set channel [open $netlist w]
puts $channel "module spare_wire (input in, output out);
  wire joined;
  ${driver_cell}_ASAP7_75t_L driver (.A(in), .Y(joined));
  NAND2x1_ASAP7_75t_L load (.A(joined), .B(in), .Y(out));
endmodule"
close $channel
read_verilog $netlist
file delete $netlist
link_design spare_wire

# Signal wire per um from the platform's estimate, in kohm and fF
set resistance  0.0323151
set capacitance 0.173323
set pin_cap [get_property [get_lib_pins */NAND2x1_ASAP7_75t_L/A] capacitance]
create_clock -name reference -period 1000
set_input_delay 0 -clock reference [get_ports in]
set_input_transition 20 [get_ports in]

foreach length $lengths {
  set wire_cap [expr {$capacitance * $length}]
  set_load $wire_cap [get_nets joined]
  set pin [get_pins load/A]
  report_checks -to $pin > /dev/null
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set elmore [expr {$resistance * $length * ($wire_cap / 2 + $pin_cap)}]
  puts [format "%s, wire %5.1f um: %.2f fF, cell %.1f ps, wire %.1f ps, together %.1f ps" \
    $driver_cell $length $wire_cap $arrival $elmore [expr {$arrival + $elmore}]]
}
