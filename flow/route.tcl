# =============================================================================
# route.tcl  Global and detailed routing, repair on routed wires, filler
# =============================================================================

if {![info exists ::env(DB_IN)]} {
  set ::env(DB_IN) build/pnr/3_cts.odb
}
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
set ::env(CLOCK_TREE_BUILT) 1
set stage 4_route
source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Global route and repair on its wires
# -----------------------------------------------------------------------------
global_route -congestion_report_file $pnr_dir/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design -case_ports -slew_margin 15
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# -----------------------------------------------------------------------------
# Filler and detailed route
# -----------------------------------------------------------------------------
# Filler goes in before the router, since decap cells placed after it can
# break spacing to its wires. Each threshold voltage has its own filler.
set filler_cells {}
foreach tag {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $filler_cells
global_connect
check_placement

detailed_route -output_drc $pnr_dir/reports/4_route_drc.rpt

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The global-route estimate misses the routed wires by tens of picoseconds on
# the longest paths; each round here extracts, repairs, routes again and keeps
# only rounds that gain. Sign-off's own extraction read the worst path 12 ps
# and some slews 60 ps later than this one, hence the margins.
repair_routed_timing \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -setup_margin 15 \
  -hold_margin  3 \
  -design_args  {-slew_margin 15 -cap_margin 10 -case_ports}

# Markers that the last round left, such as a wide clock wire's jog
finish_route

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches. Repeaters from the repair join the supply nets first.
global_connect
write_db  $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
write_verilog $pnr_dir/4_route.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_congestion 0
source [file join [file dirname [info script]] report.tcl]
