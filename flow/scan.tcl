# =============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Scan twin of a flop
# -----------------------------------------------------------------------------
# SDFH has only QN, as DFFHQN has, so the swap keeps the logic; a chain
# inverts once per stage. DFFHQx4 has Q and no twin: it is barred in synthesis.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx[0-9]_} $master]} {
    error "scan: $master has no scan twin of the same polarity"
  }
  return ""
}

# -----------------------------------------------------------------------------
# Swap every flop for its scan twin
# -----------------------------------------------------------------------------
# The scan flop has two more pins, so each flop is rebuilt under its own name
# with its D, CLK and QN nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan: $swapped flops swapped to scan flops, SE on scan_en"
}

# -----------------------------------------------------------------------------
# Clock domain of a register
# -----------------------------------------------------------------------------
# Follows the clock pin's net back through buffers, inverters and clock gates
# to a port.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Synchroniser first stage
# -----------------------------------------------------------------------------
# A flop is a first stage when its name says so, when a raw reset port drives
# its D pin, or when a register of the other clock does.
proc scan_first_stage {inst clock_of} {
  upvar $clock_of clock
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n reg_rst_n}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[info exists clock([$driver getName])] && $clock([$driver getName]) ne $clock([$inst getName])} {
        return 1
      }
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Cells go into as many vertical strips as chains, each with the same count,
# and each strip is walked up in rows of about 10 um, left to right and back.
proc scan_order {insts count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_x [list $inst $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]

  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last  [expr {(($chain + 1) * $total) / $count - 1}]
    set strip [lrange $by_x $first $last]
    set row_height [expr {10 * $dbu}]
    set rows {}
    foreach item $strip {
      lappend rows [list [lindex $item 0] [lindex $item 1] [expr {[lindex $item 2] / $row_height}]]
    }
    set ordered {}
    foreach item [lsort -integer -index 2 $rows] {
      set row [lindex $item 2]
      lappend row_items($row) $item
    }
    foreach row [lsort -integer [array names row_items]] {
      if {$row % 2 == 0} {
        set items [lsort -integer -index 1 $row_items($row)]
      } else {
        set items [lsort -integer -decreasing -index 1 $row_items($row)]
      }
      foreach item $items {
        lappend ordered [lindex $item 0]
      }
    }
    array unset row_items
    lappend chains $ordered
  }
  return $chains
}

# -----------------------------------------------------------------------------
# Stitch the chains
# -----------------------------------------------------------------------------
# Chains 0 to 14 take the clk registers, chain 15 the reg_clk registers.
proc scan_stitch {report_file} {
  set block [ord::get_db_block]
  set chain_count 15

  set registers(clk)     {}
  set registers(reg_clk) {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan_clock_port $inst]
    if {![info exists registers($port)]} {
      error "scan: [$inst getName] is clocked from '$port', not clk or reg_clk"
    }
    lappend registers($port) $inst
    set clock([$inst getName]) $port
  }

  set chains [concat [scan_order $registers(clk) $chain_count] [scan_order $registers(reg_clk) 1]]

  set report [open $report_file w]
  set index 0
  foreach chain $chains {
    set last [lindex $chain end]
    if {[scan_first_stage $last clock]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    }
    if {[scan_first_stage [lindex $chain end] clock]} {
      error "scan: chain $index still ends on a synchroniser's first stage"
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # The tie cell that held scan_out low goes once nothing else uses it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tied getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
      }
    }

    set clock_name $clock([[lindex $chain 0] getName])
    puts $report "chain $index clock $clock_name length [llength $chain] inversions [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    puts "scan: chain $index on $clock_name, [llength $chain] registers"
    incr index
  }
  close $report
}

# -----------------------------------------------------------------------------
# Reorder each chain by clock leaf
# -----------------------------------------------------------------------------
# Behind the clock tree, neighbours on one leaf net share their clock edge, so
# a chain that walks leaf by leaf needs hold delay only where it changes leaf.
# Each chain keeps its registers; only their order changes. Buffers that fed
# nothing but the old scan inputs go.
proc scan_reorder {chain_file report_file} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set clock([$inst getName]) [scan_clock_port $inst]
    }
  }

  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock_name]} {
      lappend chains [list $index $clock_name]
      set members($index) {}
    } elseif {[string trim $line] ne ""} {
      lappend members($index) [string trim $line]
    }
  }
  close $handle

  set report [open $report_file w]
  foreach chain $chains {
    lassign $chain index clock_name

    # Leaf groups, walked up the strip and along each group
    array unset group
    foreach name $members($index) {
      set inst [$block findInst $name]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lappend group($leaf) $inst
    }
    set keyed {}
    foreach leaf [array names group] {
      set sum 0
      foreach inst $group($leaf) {
        incr sum [lindex [$inst getLocation] 1]
      }
      lappend keyed [list $leaf [expr {$sum / [llength $group($leaf)]}]]
    }
    set order {}
    set forward 1
    foreach item [lsort -integer -index 1 $keyed] {
      set placed {}
      foreach inst $group([lindex $item 0]) {
        lappend placed [list $inst [lindex [$inst getLocation] 0]]
      }
      if {$forward} {
        set placed [lsort -integer -index 1 $placed]
      } else {
        set placed [lsort -integer -decreasing -index 1 $placed]
      }
      foreach entry $placed {
        lappend order [lindex $entry 0]
      }
      set forward [expr {!$forward}]
    }

    # The last register must not be a synchroniser's first stage
    set last [lindex $order end]
    if {[scan_first_stage $last clock]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    # Stitch anew. The input port keeps its buffer: the first register takes
    # the buffer's output, or the port's pin would load the chip's net.
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set previous [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The port keeps its buffer: the new last register drives that buffer.
    set port_buffer ""
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set input [$port_buffer findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      $scan_out disconnect
      $scan_out connect $previous
    }

    puts $report "chain $index clock $clock_name length [llength $order] inversions [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  close $report

  # Buffers left without a load, repeated until none is left
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  puts "scan: chains reordered by clock leaf, $removed buffers without load removed"
}
