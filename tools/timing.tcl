# =============================================================================
# timing.tcl  Quick slow-corner timing of a netlist with laypnr
# =============================================================================

# Ideal clocks and no wires: a first look at logic depth, not a sign-off figure

foreach file $::env(SLOW_LIBS) {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_verilog $::env(TIMING_NETLIST)
link_design tcf
read_sdc $::env(FUNC_SDC)

set out $::env(TIMING_OUT)

# =============================================================================
# Whole design
# =============================================================================

report_worst_slack -max -digits 1                                  > $out
report_tns -digits 1                                              >> $out
report_checks -path_delay max -group_path_count 30 -format end    >> $out
report_checks -path_delay max -group_path_count 3 -digits 1       >> $out

# =============================================================================
# Chain loop and shadow search
# =============================================================================

# Data macro read data back to any macro input
set data_macros [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"]
set all_macros  [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]
set macro_outputs [get_pins -of_objects $data_macros -filter "direction == output"]
set macro_inputs  [get_pins -of_objects $all_macros -filter "direction == input"]
puts "chain loop: [llength $data_macros] data macros"
report_checks -path_delay max -from $macro_outputs -to $macro_inputs -digits 1 >> $out

# Shadow search, to the registered hit and payload
set shadow_ends [get_pins -hierarchical *shadow*hit*/D]
puts "shadow search: [llength $shadow_ends] ends"
report_checks -path_delay max -to $shadow_ends -digits 1 >> $out
