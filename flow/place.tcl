# =============================================================================
# place.tcl  Placement, scan stitching and setup repair at the slow corner
# =============================================================================

if {![info exists ::env(DB_IN)]} {
  set ::env(DB_IN) build/pnr/1_floorplan.odb
}
set stage 2_place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set place_density [flow_env PLACE_DENSITY 0.70]
set place_seed    [flow_env PLACE_SEED    1]

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------
# Chains are stitched by the registers' places from this first pass, then
# placement goes on from there with the shift wires in.
global_placement -timing_driven -density $place_density -random_seed $place_seed

scan_stitch $pnr_dir/scan_chains.txt

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# -----------------------------------------------------------------------------
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------
# Sign-off wants a cell between every switching port and the logic behind it.
buffer_ports

# scan_en reaches every scan flop and clock gate. The functional SDC holds it
# by case analysis, so repair_design is told to build its buffer tree too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# New cells join the supply nets.
global_connect
write_db  $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v

set report_congestion 1
source [file join [file dirname [info script]] report.tcl]
