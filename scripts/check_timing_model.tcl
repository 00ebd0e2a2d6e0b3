# =============================================================================
# check_timing_model.tcl  Worst port slacks of a netlist or a model
# =============================================================================

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)

# One line a port: name, direction, then the worst setup and hold slack of a
# rise and a fall at the port, INF where no check reaches it
set rows {}
foreach object [get_ports *] {
  set row [list [get_full_name $object] [get_property $object direction]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $object $property]
  }
  lappend rows [join $row "\t"]
}
set out [open $::env(CHECK_OUT) w]
puts $out [join [lsort $rows] "\n"]
close $out
