# =============================================================================
# pins.tcl  Pins in the order of an earlier layout's pin table
# =============================================================================

# -----------------------------------------------------------------------------
# Read the pin table
# -----------------------------------------------------------------------------
# One row a pin: name, direction, edge, layer, x and y of its centre in um.
proc read_pin_table {file} {
  set rows {}
  set handle [open $file]
  gets $handle header
  if {$header ne "pin,direction,edge,layer,x_um,y_um"} {
    error "pins: $file does not start with the pin table's header"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] name direction edge layer x y
    lappend rows [list $name $edge $layer $x $y]
  }
  close $handle
  return $rows
}

# -----------------------------------------------------------------------------
# Place the pins of one edge
# -----------------------------------------------------------------------------
# Each pin keeps its place along the old stretch, scaled to the new one, and
# snaps to its layer's track. Pins then stand at least min_gap apart in the
# old order: a forward pass pushes crowded pins on, and a backward pass pulls
# them back from the stretch's far end.
proc place_edge_pins {rows old_range new_range track_offset track_pitch min_gap} {
  lassign $old_range old_start old_end
  lassign $new_range new_start new_end
  set scale [expr {($new_end - $new_start) / ($old_end - $old_start)}]

  set places {}
  foreach row $rows {
    lassign $row name edge layer x y
    set along [expr {$edge in {top bottom} ? $x : $y}]
    set target [expr {$new_start + ($along - $old_start) * $scale}]
    set target [expr {$track_offset + round(($target - $track_offset) / $track_pitch) * $track_pitch}]
    lappend places [list $target $name $layer]
  }
  set places [lsort -real -index 0 $places]

  set count [llength $places]
  for {set index 1} {$index < $count} {incr index} {
    set low [expr {[lindex $places [expr {$index - 1}] 0] + $min_gap}]
    if {[lindex $places $index 0] < $low - 1e-6} {
      lset places $index 0 $low
    }
  }
  set high [expr {$track_offset + floor(($new_end - $track_offset) / $track_pitch + 1e-6) * $track_pitch}]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $places $index 0] > $high + 1e-6} {
      lset places $index 0 $high
    }
    set high [expr {[lindex $places $index 0] - $min_gap}]
  }
  if {[lindex $places 0 0] < $new_start - 1e-6} {
    error "pins: $count pins do not fit between $new_start and $new_end um at $min_gap um"
  }
  return $places
}

# -----------------------------------------------------------------------------
# Place every pin of the table
# -----------------------------------------------------------------------------
# groups: edge, old range, new range and the port patterns that share them.
# Pins on the top and bottom edges run upright on M5, those on the left edge
# across on M4, 0.084 um long and the layer's width wide, with their centres
# 0.042 um inside the die.
proc place_pins_in_order {table groups die_uy min_gap} {
  set rows [read_pin_table $table]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  foreach {edge old_range new_range patterns} $groups {
    set group_rows {}
    foreach row $rows {
      set name [lindex $row 0]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          if {[lindex $row 1] ne $edge} {
            error "pins: $name is on the $edge edge here and on the [lindex $row 1] edge in $table"
          }
          lappend group_rows $row
          break
        }
      }
    }
    if {[llength $group_rows] == 0} {
      error "pins: no pin of $table matches {$patterns}"
    }

    set layer [lindex $group_rows 0 2]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set grid [$block findTrackGrid $tech_layer]
    set lines [expr {$edge eq "left" ? [$grid getGridY] : [$grid getGridX]}]
    set track_offset [expr {double([lindex $lines 0]) / $dbu}]
    set track_pitch  [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]

    foreach place [place_edge_pins $group_rows $old_range $new_range $track_offset $track_pitch $min_gap] {
      lassign $place along name layer
      switch $edge {
        top    { set location [list $along [expr {$die_uy - 0.042}]]; set size [list $width 0.084] }
        bottom { set location [list $along 0.042];                     set size [list $width 0.084] }
        left   { set location [list 0.042 $along];                     set size [list 0.084 $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr placed
    }
  }

  set ports [llength [$block getBTerms]]
  if {$placed != $ports} {
    error "pins: the table places $placed of $ports ports"
  }
  puts "pins: $placed pins placed in the order of $table"
  return $placed
}
