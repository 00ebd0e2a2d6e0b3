# =============================================================================
# write_sdf.tcl  SDF of a routed netlist at one corner
# =============================================================================

foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDF_NETLIST)
link_design tcf
read_spef $::env(SDF_SPEF)
read_sdc $::env(SDF_SDC)

# Slack of the corner, for the run log
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -clock {clk reg_clk} -digits 1

write_sdf -divider / -digits 3 -no_timestamp $::env(SDF_OUT)
puts "write_sdf: $::env(SDF_OUT)"
