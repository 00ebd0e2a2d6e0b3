# =============================================================================
# picture_view.tcl  Layout of a DEF and the die's view area
# =============================================================================

source [file join [file dirname [info script]] lef.tcl]
read_def $::env(PICTURE_DEF)

# Die and a 3 um margin
set block  [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set die    [$block getDieArea]
set margin 3.0
set area [list \
  [expr {[$die xMin] / $micron - $margin}] [expr {[$die yMin] / $micron - $margin}] \
  [expr {[$die xMax] / $micron + $margin}] [expr {[$die yMax] / $micron + $margin}]]
