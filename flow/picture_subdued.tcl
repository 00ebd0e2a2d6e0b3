# =============================================================================
# picture_subdued.tcl  Routed layout picture with faint signal wiring
# =============================================================================

# Layer colours are display controls of the GUI, so make runs this script
# with -gui on an offscreen display.

source [file join [file dirname [info script]] picture_view.tcl]

# -----------------------------------------------------------------------------
# View
# -----------------------------------------------------------------------------
# Supply wires and filler hide the cells and the empty channels.
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# -----------------------------------------------------------------------------
# Faint wiring
# -----------------------------------------------------------------------------
# The routing layers and their vias get one pale colour at an opacity of
# 8 in 255. M1 keeps its colour, since the macros' M1 obstruction gives them
# their fill.
foreach layer {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
  gui::set_display_controls "Layers/$layer" color "#80a0c008"
}

save_image -resolution 0.25 -area $area $::env(PICTURE_PNG)
