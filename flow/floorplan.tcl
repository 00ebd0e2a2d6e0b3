# =============================================================================
# floorplan.tcl  Outline, macro band, pins, taps, grid and scan swap
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Utilisation counts standard cells (scan flops at their final size) plus
# macros over the core. FP_GROWTH reserves room for taps, port buffers, tree
# and repair cells until the outline is frozen from a routed pass: from the
# scan netlist to the routed design the cell area grew by 13 %.
set target_utilisation [setting utilisation_goal [flow_env FP_UTILISATION 0.66]]
set growth             [flow_env FP_GROWTH      0.13]
set macro_area         [flow_env FP_MACRO_AREA  18258]
set left_column        [setting left_column [flow_env FP_LEFT_COLUMN 30.0]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Core height is a whole number of rows.
set core_step 0.27
set core_area [expr {($cell_area * (1.0 + $growth) + $macro_area) / $target_utilisation}]
set core_height [expr {ceil(sqrt($core_area / 2.0) / $core_step) * $core_step}]
set core_width  [expr {2.0 * $core_height}]

# A frozen outline, or one given for a trial, takes the place of the estimate.
source [file join [file dirname [info script]] outline.tcl]
if {$frozen_core_height ne ""} {
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}
if {[flow_env FP_CORE_HEIGHT ""] ne ""} {
  set core_height $::env(FP_CORE_HEIGHT)
  set core_width  [expr {2.0 * $core_height}]
}
set core_height [setting core_height $core_height]
set core_width  [setting core_width  $core_width]
set rows [expr {$core_height / $core_step}]
if {abs($rows - round($rows)) > 1e-6 || abs($core_width - 2.0 * $core_height) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not 2:1 on whole rows"
}

# The die is the 2:1 rectangle around the core. Its margins are 2.16 um at
# the sides and 1.08 um (four rows) at the top and bottom, so the core's
# lower edge stays on the M2 track grid and the pins have room.
set die_margin_x 2.16
set die_margin_y 1.08
set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $die_margin_x}]
set die_uy  [expr {$core_uy + $die_margin_y}]
if {abs($die_ux - 2.0 * $die_uy) > 1e-6} {
  error "floorplan: die $die_ux x $die_uy um is not 2:1"
}

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

# -----------------------------------------------------------------------------
# Macro band
# -----------------------------------------------------------------------------
# Fourteen columns in seven pairs, left to right: bank 0 directories, bank 0
# data, exit table, bank 1 data, bank 1 directories. The left column of each
# pair is mirrored (MY) so that both pin edges face the channel between them.
set band_width 217.36
set channel_min 6.0
set pitch_m5 0.048

set channel [expr {($core_width - $left_column - $band_width) / 7.0}]
if {$channel < $channel_min} {
  set channel $channel_min
}
set channel [setting channel $channel]
set channel [expr {floor($channel / $pitch_m5 + 1e-6) * $pitch_m5}]
set left_column [expr {$core_width - $band_width - 7.0 * $channel}]
if {$left_column < 14.0} {
  error "floorplan: left column $left_column um is too narrow for tapped rows"
}

# Bank and way come from the instance name: either named (bank N, way N) or
# as one generate index, bank times four plus way. Exit-table macros take the
# last number in their name.
set ways 4
set bank_pattern {bank[^0-9]*([0-9]+)}
set way_pattern  {way[^0-9]*([0-9]+)}

proc last_number {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  return [lindex $numbers end]
}

proc bank_way {name} {
  global bank_pattern way_pattern ways
  if {[regexp $bank_pattern $name -> bank] && [regexp $way_pattern $name -> way]} {
    return "$bank,$way"
  }
  set index [last_number $name]
  return "[expr {$index / $ways}],[expr {$index % $ways}]"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { set macro(dir,[bank_way $name]) $inst }
    fakeram_256x128 { set macro(data,[bank_way $name]) $inst }
    fakeram7_256x32 { set macro(exit,[last_number $name]) $inst }
  }
}
if {[array size macro] != 20} {
  error "floorplan: found [array size macro] of 20 macros by name: [lsort [array names macro]]"
}

# Each pair lists its mirrored column, then its plain column, each from the
# bottom of the band up.
set pairs [list \
  [list [list dir,0,1 dir,0,0]    [list dir,0,3 dir,0,2]] \
  [list [list data,0,0]           [list data,0,1]] \
  [list [list data,0,2]           [list data,0,3]] \
  [list [list exit,1 exit,0]      [list exit,3 exit,2]] \
  [list [list data,1,0]           [list data,1,1]] \
  [list [list data,1,2]           [list data,1,3]] \
  [list [list dir,1,1 dir,1,0]    [list dir,1,3 dir,1,2]] \
]

# Stacked macros stand 0.192 um apart (four M4 tracks): the lowest output pin
# of the upper one lies 0.048 um above its edge, and its access via would
# otherwise break spacing to the obstruction of the macro below.
set stack_gap 0.192

# Macro pins sit on the M4 track grid (0.048 um from the die's origin) only
# if the macro's lower edge does, so the band starts on the first multiple of
# 0.048 um at or above the core's lower edge.
set pitch_m4 0.048
set band_bottom [expr {ceil($core_ly / $pitch_m4 - 1e-6) * $pitch_m4}]

set x [expr {$core_lx + $left_column}]
set band_top $band_bottom
set macro_placements {}
foreach pair $pairs {
  set column_index 0
  foreach column $pair {
    set orientation [expr {$column_index == 0 ? "MY" : "R0"}]
    set y $band_bottom
    foreach key $column {
      set inst $macro($key)
      set width  [to_um [[$inst getMaster] getWidth]]
      set height [to_um [[$inst getMaster] getHeight]]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      lappend macro_placements [list $key [$inst getName] $orientation $x $y]
      set y [expr {$y + $height + $stack_gap}]
    }
    set band_top [expr {max($band_top, $y - $stack_gap)}]
    set x [expr {$x + $width}]
    if {$column_index == 0} {
      set x [expr {$x + $channel}]
    }
    incr column_index
  }
}

puts [format "floorplan: left column %.3f um, channel %.3f um, band top %.3f um" $left_column $channel $band_top]

# -----------------------------------------------------------------------------
# Rows, keep-outs and taps
# -----------------------------------------------------------------------------
# Channels are too narrow for tapped rows: rows there are dropped and the
# channel gets a hard placement blockage, leaving it to the macro pins' wires.
set macro_halo   [setting macro_halo 2.0]
set tap_distance 25

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  14

set channel_blockages {}
set x [expr {$core_lx + $left_column}]
foreach pair $pairs {
  set mirrored [lindex $pair 0 0]
  set x [expr {$x + [to_um [[$macro($mirrored) getMaster] getWidth]]}]
  create_blockage -region [list $x $core_ly [expr {$x + $channel}] $band_top]
  lappend channel_blockages [list $x $core_ly [expr {$x + $channel}] $band_top]
  set x [expr {$x + $channel + [to_um [[$macro($mirrored) getMaster] getWidth]]}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set die_width   $die_ux
set die_middle  [expr {$die_width / 2.0}]
set column_edge [expr {$core_lx + $left_column - $macro_halo}]

proc round3 {values} {
  return [lmap value $values {format %.3f $value}]
}

# Ports by name: edge and stretch along it (empty for the whole edge).
set pin_regions [list \
  res_*     top    [round3 [list 0 $die_middle]] \
  fetch_*   top    [round3 [list $die_middle $die_width]] \
  fill_*    left   {} \
  miss_*    left   {} \
  reg_*     bottom [round3 [list 0 $column_edge]] \
  clk       bottom [round3 [list 0 $column_edge]] \
  rst_n     bottom [round3 [list 0 $column_edge]] \
  scan_*    bottom [round3 [list 0 $column_edge]] \
]

foreach {pattern edge range} $pin_regions {
  if {$range eq ""} {
    set region $edge:*
  } else {
    set region $edge:[join $range -]
  }
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}

# A derived layout keeps the pin order of an earlier one's pin table: the
# pins of each region above keep their places along the earlier layout's
# region, scaled to the new one. Its settings give the earlier regions.
set pin_table [setting pin_table ""]
if {$pin_table eq ""} {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
} else {
  source [file join [file dirname [info script]] pins.tcl]
  set edge_length [dict create top $die_width bottom $die_width left $die_uy]
  set groups {}
  foreach {pattern edge range} $pin_regions {
    if {$range eq ""} {
      set range [list 0.0 [dict get $edge_length $edge]]
    }
    set old_range [dict get [setting pin_table_regions {}] $pattern]
    set key [list $edge $old_range $range]
    dict lappend group_patterns $key $pattern
  }
  dict for {key patterns} $group_patterns {
    lappend groups {*}$key $patterns
  }
  place_pins_in_order $pin_table $groups $die_uy [setting pin_gap 0.096]
}

# -----------------------------------------------------------------------------
# Power grid and scan flops
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

scan_swap

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# Settings that the floorplan check holds the layout to.
set settings [open $pnr_dir/floorplan_settings.tcl w]
puts $settings [list set die_area_box     [round3 [list 0 0 $die_ux $die_uy]]]
puts $settings [list set core_area_box    [round3 [list $core_lx $core_ly $core_ux $core_uy]]]
puts $settings [list set band_bottom      [round3 $band_bottom]]
puts $settings [list set utilisation_goal $target_utilisation]
puts $settings [list set die_area_max     [setting die_area_max 49556.0]]
puts $settings [list set left_column      [round3 $left_column]]
puts $settings [list set channel          [round3 $channel]]
puts $settings [list set band_height      [round3 [expr {$band_top - $core_ly}]]]
puts $settings [list set macro_halo       $macro_halo]
puts $settings [list set channel_blockages [lmap box $channel_blockages {round3 $box}]]
puts $settings [list set pin_regions      $pin_regions]
puts $settings [list set signal_layers    [split $signal_layers -]]
puts $settings [list set clock_layers     [split $clock_layers -]]
puts $settings [list set macro_placements [lmap entry $macro_placements {
  lassign $entry key name orientation x y
  list $key $name $orientation [format %.3f $x] [format %.3f $y]
}]]
close $settings

# New cells join the supply nets.
global_connect
report_design_area
write_db  $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
