# =============================================================================
# floorplan_wrong_orientation.tcl  Settings with one macro turned to MX
# =============================================================================

lset macro_placements 0 2 MX
