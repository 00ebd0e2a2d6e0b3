# =============================================================================
# eco.tcl  Functional ECO on a routed database
# =============================================================================

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
set ::env(CLOCK_TREE_BUILT) 1
set stage 5_eco
source [file join [file dirname [info script]] setup.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix [flow_env ECO_PREFIX eco1_]
set patch_file  $::env(ECO_PATCH)
set chains_in   $::env(ECO_CHAINS_IN)
set chains_out  $pnr_dir/scan_chains_cts.txt
set record_file $pnr_dir/eco_changes.txt

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
# Every cell and net of the start layout is listed, so that the repairs below touch only
# what the patch adds, and the record can say what changed.
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  set start_master([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  set start_net([$net getName]) 1
}
set added_cells  {}
set removed_cells {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    set touched([$net getName]) 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing of the registers that the patch adds or changes, found by name
set endpoint_patterns [flow_env ECO_ENDPOINTS "u_regs.read_data* u_regs.chained_*"]

proc report_patch_endpoints {file} {
  global endpoint_patterns
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $endpoint_patterns {
      if {[string match $pattern $name]} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} $name]/D]
        break
      }
    }
  }
  set handle [open $file w]
  puts $handle "[llength $pins] endpoints"
  close $handle
  if {[llength $pins] > 0} {
    report_checks -path_delay max -to $pins -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay min -to $pins -group_path_count 3 -digits 1 >> $file
  }
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_patch_endpoints $pnr_dir/reports/5_eco_endpoints_before.txt

global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch: registers, cone cells and nets
# -----------------------------------------------------------------------------
# Registers take the scan twin of the flop that synthesis chose, as the
# layout's scan swap does. Cone cells get new names; a port is taken behind
# its input buffer, a start register at its output net.
proc scan_master {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  error "eco: $master has no scan twin"
}

proc resolve {kind args} {
  global block new_net
  switch $kind {
    net {
      set name [lindex $args 0]
      if {![info exists new_net($name)]} {
        set new_net($name) [odb::dbNet_create $block $name]
      }
      return $new_net($name)
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      error "eco: port [lindex $args 0] has no input buffer"
    }
    pin {
      lassign $args inst_name pin
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: $inst_name is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
      }
      return $net
    }
  }
  error "eco: reference $kind $args"
}

set patch [open $patch_file]
set lines [split [string trim [read $patch]] "\n"]
close $patch

set new_registers {}
set clock_refs {}
set rewired {}
# Instance names keep the escaped brackets of names read from a netlist
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc apply_line {line} {
  global block db new_registers added_cells clock_refs rewired
  set words [lrange $line 1 end]
  switch [lindex $line 0] {
    register {
      lassign $words name master
      set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [escaped $name]]
      lappend new_registers $inst
      lappend added_cells $inst
    }
    cell {
      lassign $words name master
      lappend added_cells [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    connect {
      set inst [find_inst [lindex $words 0]]
      set net [resolve {*}[lrange $words 2 end]]
      set iterm [$inst findITerm [lindex $words 1]]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: patch line '$line' names no pin or net"
      }
      $iterm connect $net
      touch $net
    }
    clock {
      lappend clock_refs [find_inst [lindex $words 0]] [lrange $words 1 end]
    }
    rewire {
      set inst [find_inst [lindex $words 0]]
      set iterm [$inst findITerm [lindex $words 1]]
      lappend rewired [$iterm getNet]
      $iterm disconnect
      $iterm connect [resolve {*}[lrange $words 2 end]]
    }
    default {
      error "eco: patch line '$line'"
    }
  }
}

foreach line $lines {
  if {[catch {apply_line $line} message]} {
    error "eco: patch line '$line': $message"
  }
}
puts "eco: [llength $new_registers] registers and [expr {[llength $added_cells] - [llength $new_registers]}] cone cells added, [llength $rewired] register inputs rewired"

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------
# The old cones of the rewired registers go where nothing reads them any more,
# back to the first net that still has a reader.
set work $rewired
while {[llength $work] > 0} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers > 0} {
    touch $net
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} $master]} {
    touch $net
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
  lappend removed_cells [list [$inst getName] $master]
  set work [lsearch -all -inline -not -exact $work $net]
  array unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] dead gates removed"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, nets of
# more than 16 pins aside until the last passes. Every start cell is locked, the filler is taken out
# and put back afterwards, so that only new cells move.
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} {
    set still([$inst getName]) 1
  }
}
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
  if {[info exists still([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}

foreach inst $added_cells {
  set is_new([$inst getName]) 1
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $added_cells {
    if {$pass >= 8 && [info exists position([$inst getName])]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ([llength [$net getITerms]] > 16 && $pass < 8)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists is_new([$neighbour getName])]} {
          if {![info exists position([$neighbour getName])]} {
            continue
          }
          lassign $position([$neighbour getName]) x y
        } else {
          lassign [centre $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added_cells {
  if {![info exists position([$inst getName])]} {
    error "eco: no start place for [$inst getName]"
  }
  lassign $position([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {60 20}

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------
# Each new register takes the clock leaf and scan enable net of the nearest
# start register on an ungated leaf of its port's tree, at most four new
# registers a leaf, so that no leaf buffer, nor the tree, changes.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  if {![info exists still([$inst getName])] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![info exists root([$leaf getName])]} {
    set root([$leaf getName]) [ungated_root $leaf]
  }
  lappend candidates [list $inst $root([$leaf getName]) {*}[centre $inst]]
}

foreach {inst reference} $clock_refs {
  if {[lindex $reference 0] ne "port"} {
    error "eco: [$inst getName] is clocked from $reference, not from a port"
  }
  set port [lindex $reference 1]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate other other_root other_x other_y
    if {$other_root ne $port} {
      continue
    }
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[info exists leaf_added($leaf)] && $leaf_added($leaf) >= 4} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $port for [$inst getName]"
  }
  set leaf_net [[$best findITerm CLK] getNet]
  incr leaf_added([$leaf_net getName])
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  touch $leaf_net
  touch [[$best findITerm SE] getNet]
  puts "eco: [$inst getName] on leaf [$leaf_net getName] beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um"
}

# The new registers join the clk chain at the start register nearest to them,
# in the order of a nearest-neighbour walk from it.
set handle [open $chains_in]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set chain_of {}
set chain_index -1
foreach line $chain_lines {
  if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> chain_index chain_clock]} {
    set chain_clocks($chain_index) $chain_clock
    set members($chain_index) {}
    continue
  }
  lappend members($chain_index) [string map {\\ ""} [string trim $line]]
}

set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $new_registers]}]
set middle_y [expr {$sum_y / [llength $new_registers]}]

set after ""
foreach index [array names members] {
  if {$chain_clocks($index) ne "clk"} {
    continue
  }
  set names $members($index)
  for {set position_index 0} {$position_index < [llength $names] - 1} {incr position_index} {
    set inst [find_inst [lindex $names $position_index]]
    lassign [centre $inst] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$after eq "" || $distance < $after_distance} {
      set after [list $index $position_index]
      set after_distance $distance
    }
  }
}
lassign $after chain_index position_index
set first [find_inst [lindex $members($chain_index) $position_index]]
set next  [find_inst [lindex $members($chain_index) [expr {$position_index + 1}]]]

set order {}
set left $new_registers
set current $first
while {[llength $left] > 0} {
  lassign [centre $current] x y
  set nearest ""
  foreach inst $left {
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set current $nearest
}

set scan_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
touch $scan_net
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $scan_net
puts "eco: [llength $order] registers on chain $chain_index after [$first getName]"

set names {}
foreach inst $order {
  lappend names [string map {\\ ""} [$inst getName]]
}
set members($chain_index) [linsert $members($chain_index) [expr {$position_index + 1}] {*}$names]
set handle [open $chains_out w]
foreach index [lsort -integer [array names members]] {
  set length [llength $members($index)]
  puts $handle "chain $index clock $chain_clocks($index) length $length inversions $length"
  foreach name $members($index) {
    puts $handle "  [string map {\[ \\\[ \] \\\]} $name]"
  }
}
close $handle

# -----------------------------------------------------------------------------
# Repair of the new logic
# -----------------------------------------------------------------------------
# Every start cell, and every start net that the patch left alone, is dont_touch,
# so that the repairs can only size new cells and buffer new or touched nets.
global_route -end_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]

foreach inst [$block getInsts] {
  if {[info exists still([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists start_net($name)] && (![info exists touched($name)] || [$net getSigType] eq "CLOCK")} {
    $net setDoNotTouch 1
  }
}

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {60 20}
global_route -end_incremental

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Placement status of the start layout as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus $start_status($name)
  }
}

# -----------------------------------------------------------------------------
# Filler and routing
# -----------------------------------------------------------------------------
# Filler and decap go back before the router, as in the start layout. Nets whose pins
# changed lose their old wires, so that the router draws them whole.
set filler_cells {}
foreach tag {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $filler_cells
global_connect
check_placement

set destroyed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists start_net($name)] || [info exists touched($name)]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "eco: wires of $destroyed changed nets taken out"

detailed_route -output_drc $pnr_dir/reports/5_eco_drc.rpt

# -----------------------------------------------------------------------------
# Record of the change
# -----------------------------------------------------------------------------
set record [open $record_file w]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {![info exists start_master($name)]} {
    puts $record "added   $name $master"
    incr added
  } elseif {$start_master($name) ne $master} {
    puts $record "resized $name $start_master($name) $master"
    incr resized
  }
}
foreach item $removed_cells {
  puts $record "removed [lindex $item 0] [lindex $item 1]"
}
close $record
puts "eco: $added cells added, [llength $removed_cells] removed, $resized resized"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
global_connect
write_db  $pnr_dir/5_eco.odb
write_def $pnr_dir/5_eco.def
write_verilog $pnr_dir/5_eco.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stage 5_eco_routed
set report_congestion 0
source [file join [file dirname [info script]] report.tcl]
report_patch_endpoints $pnr_dir/reports/5_eco_endpoints_after.txt
