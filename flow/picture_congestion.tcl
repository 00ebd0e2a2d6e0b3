# =============================================================================
# picture_congestion.tcl  Congestion and density pictures of a placed DEF
# =============================================================================

# Heat maps and display controls exist only in the GUI, so make runs this
# script with -gui on an offscreen display.

source [file join [file dirname [info script]] picture_view.tcl]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The flow's layers; the tracks come with the DEF.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
# Supply wires hide the cells, so the pictures leave them out.
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# -----------------------------------------------------------------------------
# Routing congestion
# -----------------------------------------------------------------------------
# A light map lets the cells and macros show through.
gui::set_heatmap Routing Alpha 70
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.25 -area $area $::env(PICTURE_CONGESTION_PNG)
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# -----------------------------------------------------------------------------
# Placement density
# -----------------------------------------------------------------------------
# Bins of 2.5 um, a third of a channel, so that the channels stand out.
gui::set_heatmap Placement GridX 2.5
gui::set_heatmap Placement GridY 2.5
gui::set_heatmap Placement Alpha 70
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 0.25 -area $area $::env(PICTURE_DENSITY_PNG)
