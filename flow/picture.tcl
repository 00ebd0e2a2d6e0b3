# =============================================================================
# picture.tcl  Layout picture of a stage's DEF
# =============================================================================

source [file join [file dirname [info script]] lef.tcl]
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells, so the picture leaves them out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
