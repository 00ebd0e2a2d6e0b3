# =============================================================================
# outline.tcl  Frozen core outline of tcf
# =============================================================================

# Core size in um, 2:1, height a whole number of rows. While both are empty
# the floorplan sizes the core from the netlist.
set frozen_core_width  ""
set frozen_core_height ""
