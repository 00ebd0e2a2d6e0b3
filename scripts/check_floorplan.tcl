# =============================================================================
# check_floorplan.tcl  Floorplan, pin, layer and scan chain targets
# =============================================================================

source [file join [file dirname [info script]] .. flow lef.tcl]
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  source $::env(CHECK_OVERRIDE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc note {message} {
  puts "      $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

# -----------------------------------------------------------------------------
# Outline and utilisation
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set aspect [expr {$core_width / $core_height}]
note [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - 2.0) > 0.02} {
  fail "core is not a 2:1 rectangle"
}
foreach {key value} [list lx $core_lx ly $core_ly ux $core_ux uy $core_uy] expected $core_area_box {
  if {![near $value $expected]} {
    fail "core $key $value differs from the flow's $expected"
  }
}

# The die is the outline that integration reserves: 2:1 within the
# specification's 1.995 to 2.005, at most 49,556 um2, around the core.
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set die_aspect [expr {$die_width / $die_height}]
set die_area   [expr {$die_width * $die_height}]
note [format "die %.3f x %.3f um, aspect %.4f, area %.1f um2" $die_width $die_height $die_aspect $die_area]
if {$die_aspect < 1.995 || $die_aspect > 2.005} {
  fail [format "die aspect %.4f is outside 1.995 to 2.005" $die_aspect]
}
if {![info exists die_area_max]} {
  set die_area_max 49556.0
}
if {$die_area > $die_area_max} {
  fail [format "die area %.1f um2 is over %.1f um2" $die_area $die_area_max]
}
foreach {key value} [list lx $die_lx ly $die_ly ux $die_ux uy $die_uy] expected $die_area_box {
  if {![near $value $expected]} {
    fail "die $key $value differs from the flow's $expected"
  }
}
if {$core_lx <= $die_lx || $core_ly <= $die_ly || $core_ux >= $die_ux || $core_uy >= $die_uy} {
  fail "core does not lie inside the die with a margin on every side"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "utilisation %.2f %% (cells %.1f um2, macros %.1f um2)" $utilisation $cell_area $macro_area]
# A placed design lies a few points under the routed goal; one over it by
# more than two points will not route at the goal.
set goal [expr {100.0 * $utilisation_goal}]
if {$utilisation > $goal + 2.0 || $utilisation < $goal - 12.0} {
  fail [format "utilisation %.2f %% is outside %.0f to %.0f %%" $utilisation [expr {$goal - 12.0}] [expr {$goal + 2.0}]]
}

# -----------------------------------------------------------------------------
# Macro band
# -----------------------------------------------------------------------------
# The band is 84 um high, with a small gap between stacked macros.
if {$band_height < 84.0 - 0.001 || $band_height > 84.5} {
  fail "band height $band_height um is not about 84 um"
}

# Columns from left to right: kind and bank of the macros that each holds.
set expected_columns {dir0 dir0 data0 data0 data0 data0 exit exit data1 data1 data1 data1 dir1 dir1}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, not 20"
}

foreach entry $macro_placements {
  lassign $entry key name orientation x y
  if {$orientation ni {R0 MY}} {
    fail "macro $key ($name) has orientation $orientation in the flow's settings"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $key ($name) is missing"
    continue
  }
  lassign [$inst getLocation] placed_x placed_y
  if {[$inst getOrient] ne $orientation || ![near [um $placed_x] $x] || ![near [um $placed_y] $y]} {
    fail "macro $name is at [um $placed_x] [um $placed_y] [$inst getOrient], the flow says $x $y $orientation"
  }
}

set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name has orientation $orientation"
  }
  if {[um [$box xMin]] < $core_lx - 0.001 || [um [$box xMax]] > $core_ux + 0.001 ||
      [um [$box yMin]] < $core_ly - 0.001 || [um [$box yMax]] > $core_ly + $band_height + 0.001} {
    fail "macro $name lies outside the band inside the core"
  }
  # Bank from the name, or from one generate index of bank times four plus way
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    set bank [expr {[lindex [regexp -all -inline {[0-9]+} $name] end] / 4}]
  }
  switch $master {
    fakeram_256x64  { set kind dir$bank }
    fakeram_256x128 { set kind data$bank }
    default         { set kind exit }
  }
  set left [format %.3f [um [$box xMin]]]
  lappend column_kinds($left) $kind
  lappend column_orients($left) $orientation
  set column_right($left) [um [$box xMax]]
  if {![info exists column_bottom($left)] || [um [$box yMin]] < $column_bottom($left)} {
    set column_bottom($left) [um [$box yMin]]
  }
}

set lefts [lsort -real [array names column_kinds]]
set kinds {}
foreach left $lefts {
  lappend kinds [lindex $column_kinds($left) 0]
  if {[llength [lsort -unique $column_kinds($left)]] != 1 || [llength [lsort -unique $column_orients($left)]] != 1} {
    fail "column at $left um mixes macro kinds or orientations"
  }
  if {![near $column_bottom($left) $band_bottom] || $band_bottom < $core_ly || $band_bottom - $core_ly >= 0.048} {
    fail "column at $left um does not start at the band's lower edge $band_bottom um, on the first M4 track above the core's"
  }
}
if {$kinds ne $expected_columns} {
  fail "band order is {$kinds}, not {$expected_columns}"
}

# Pairs: mirrored column, channel, plain column; the next pair abuts.
set widths {}
for {set pair 0} {$pair < 7 && [llength $lefts] == 14} {incr pair} {
  set mirrored [lindex $lefts [expr {2 * $pair}]]
  set plain    [lindex $lefts [expr {2 * $pair + 1}]]
  if {[lindex $column_orients($mirrored) 0] ne "MY" || [lindex $column_orients($plain) 0] ne "R0"} {
    fail "pair $pair does not face its pin edges (MY then R0)"
  }
  set width [expr {$plain - $column_right($mirrored)}]
  lappend widths [format %.3f $width]
  if {$width < 6.0 - 0.001} {
    fail [format "channel %d is %.3f um, under 6 um" $pair $width]
  }
  if {![near $width $channel]} {
    fail [format "channel %d is %.3f um, the flow says %.3f" $pair $width $channel]
  }
  if {$pair < 6} {
    set next [lindex $lefts [expr {2 * $pair + 2}]]
    if {![near $column_right($plain) $next]} {
      fail "pair $pair does not abut pair [expr {$pair + 1}]"
    }
  } elseif {![near $column_right($plain) $core_ux]} {
    fail "band does not end at the core's right edge"
  }
}
note "channels $widths um, left column [format %.3f [expr {[lindex $lefts 0] - $core_lx}]] um"
if {[llength $lefts] == 14 && ![near [expr {[lindex $lefts 0] - $core_lx}] $left_column]} {
  fail "left column differs from the flow's $left_column um"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach region $channel_blockages {
  set covered 0
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    lassign $region rx0 ry0 rx1 ry1
    if {$bx0 <= $rx0 + 0.001 && $by0 <= $ry0 + 0.001 && $bx1 >= $rx1 - 0.001 && $by1 >= $ry1 - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "channel {$region} has no placement blockage"
  }
}

# No standard cell in a channel or within the halo of a macro.
set keep_outs $channel_blockages
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list \
    [expr {[um [$box xMin]] - $macro_halo + 0.01}] [expr {[um [$box yMin]] - $macro_halo + 0.01}] \
    [expr {[um [$box xMax]] + $macro_halo - 0.01}] [expr {[um [$box yMax]] + $macro_halo - 0.01}]]
}
set band_limit [expr {$core_ly + $band_height + $macro_halo}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  if {$y0 > $band_limit} {
    continue
  }
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach region $keep_outs {
    lassign $region rx0 ry0 rx1 ry1
    if {$x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} {
      incr intruders
      if {$intruders <= 5} {
        note "cell [$inst getName] lies in a channel or a macro's halo"
      }
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders standard cells lie in a channel or a macro's halo"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge range} $pin_regions {
    if {[string match $pattern $name]} {
      set rule [list $edge $range]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no edge in the flow's settings"
    continue
  }
  lassign $rule edge range
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    top    { set on_edge [expr {[um [$box yMax]] >= $die_uy - 0.001}]; set along $x }
    bottom { set on_edge [expr {[um [$box yMin]] <= 0.001}];           set along $x }
    left   { set on_edge [expr {[um [$box xMin]] <= 0.001}];           set along $y }
    right  { set on_edge [expr {[um [$box xMax]] >= $die_ux - 0.001}]; set along $y }
  }
  set inside 1
  if {$range ne ""} {
    lassign $range from to
    set inside [expr {$along >= $from - 0.001 && $along <= $to + 0.001}]
  }
  if {!$on_edge || !$inside} {
    incr misplaced
    if {$misplaced <= 5} {
      note "port $name at $x $y is not on the $edge edge within {$range}"
    }
  }
}
if {$misplaced > 0} {
  fail "$misplaced ports off their edge or region"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech [ord::get_db_tech]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  foreach layer $range {
    if {[$tech findLayer $layer] eq "NULL" || $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      fail "$kind routing layer $layer is outside M1 to M7"
    }
  }
}

# Routed signal wires, where the DEF has any, stay on M1 to M7.
set high_wires 0
set section ""
set handle [open $::env(CHECK_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)} $line -> section]} {
    continue
  }
  if {$section eq "NETS" && [regexp {(ROUTED|NEW|FIXED) (M8|M9|Pad)\M} $line]} {
    incr high_wires
  }
}
close $handle
if {$high_wires > 0} {
  fail "$high_wires signal wire segments lie above M7"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The source behind a pin: an output pin or a port, through buffers and
# inverters, with the count of inverters passed.
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst:[$inst getName] $inversions]
    }
  }
  return [list "" $inversions]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set clock_source [lindex [source_of [$inst findITerm CLK]] 0]
    set clock([$inst getName]) [string map {port: ""} $clock_source]
    set enable_source [lindex [source_of [$inst findITerm SE]] 0]
    if {$enable_source ne "port:scan_en"} {
      fail "scan flop [$inst getName] has SE from '$enable_source', not scan_en"
    }
  }
}
if {[llength $flops] == 0} {
  fail "no scan flops"
}

# Links: each scan input is fed by one chain element before it.
foreach inst $flops {
  lassign [source_of [$inst findITerm SI]] previous inversions
  set next_of($previous) [$inst getName]
  if {[info exists fed($previous)]} {
    fail "$previous feeds two scan inputs"
  }
  set fed($previous) 1
}

set raw_resets {rst_n reg_rst_n}
proc first_stage {name} {
  global block clock raw_resets
  if {[string match *first_stage* $name]} {
    return 1
  }
  lassign [source_of [[$block findInst $name] findITerm D]] driver
  if {[string match port:* $driver]} {
    return [expr {[string range $driver 5 end] in $raw_resets}]
  }
  if {[string match inst:* $driver]} {
    set other [string range $driver 5 end]
    return [expr {[info exists clock($other)] && $clock($other) ne $clock($name)}]
  }
  return 0
}

set chained 0
set clk_lengths {}
for {set index 0} {$index < 16} {incr index} {
  set element "port:scan_in\[$index\]"
  set members {}
  while {[info exists next_of($element)] && [llength $members] <= [llength $flops]} {
    set element inst:$next_of($element)
    lappend members [string range $element 5 end]
  }
  set length [llength $members]
  incr chained $length
  if {$length == 0} {
    fail "chain $index is empty"
    continue
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set last [lindex $members end]
  set out_net [$scan_out getNet]
  set ends_at_last 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[$driver getName] eq $last && [[$iterm getMTerm] getName] eq "QN"} {
        set ends_at_last 1
      } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        lassign [source_of [$driver findITerm A]] through
        set ends_at_last [expr {$through eq "inst:$last"}]
      }
    }
  }
  if {!$ends_at_last} {
    fail "scan_out\[$index\] is not driven by the last register of its chain ($last)"
  }

  set clocks [lsort -unique [lmap member $members {set clock($member)}]]
  set wanted [expr {$index == 15 ? "reg_clk" : "clk"}]
  if {$clocks ne $wanted} {
    fail "chain $index holds registers of {$clocks}, not $wanted alone"
  }
  if {[first_stage $last]} {
    fail "chain $index ends on a synchroniser's first stage ($last)"
  }
  if {$index < 15} {
    lappend clk_lengths $length
  }
  note "chain $index on $clocks: $length registers, $length inversions"
}

if {$chained != [llength $flops]} {
  fail "[expr {[llength $flops] - $chained}] scan flops are in no chain"
}
if {[llength $clk_lengths] == 15} {
  set longest  [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  if {$longest > 1.1 * $shortest} {
    fail "clk chains range from $shortest to $longest registers, over 10 %"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all targets met"
exit 0
