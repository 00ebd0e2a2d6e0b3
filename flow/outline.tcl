# =============================================================================
# outline.tcl  Frozen core outline of tcf
# =============================================================================

# Core size in um, 2:1, height a whole number of rows. While both are empty
# the floorplan sizes the core from the netlist. Frozen from the first pass
# of the frozen RTL: 12,626.0 um2 of routed cells (taps, tree and repair
# cells in, filler and decap out) plus 18,258 um2 of macros at 66 % gives
# 46,794 um2, and 567 rows (153.09 um) are the nearest whole number.
set frozen_core_width  306.18
set frozen_core_height 153.09
