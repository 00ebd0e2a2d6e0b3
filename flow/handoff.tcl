# =============================================================================
# handoff.tcl  Hand-off views of the routed block
# =============================================================================

proc handoff_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

set platform_dir [handoff_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set view         [handoff_env HANDOFF_VIEW]
set db_file      [handoff_env HANDOFF_DB build/pnr/4_route.odb]
set out_dir      [handoff_env HANDOFF_DIR build/handoff]
set design       tcf

# -----------------------------------------------------------------------------
# Timing libraries of a corner
# -----------------------------------------------------------------------------
# The same files as the flow's, by the kit's corner code. The macros ship a
# typical view only, which stands at every corner under the SDC's derate.
proc read_corner {code} {
  global platform_dir
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*
      read_liberty [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

read_db $db_file
set block [ord::get_db_block]

# =============================================================================
# Netlists
# =============================================================================
# The logical netlist leaves out taps, filler and decap, which have no signal
# pin. The physical one keeps them, with the supply connections, for LVS.
if {$view eq "netlist"} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  read_corner TT
  write_verilog -remove_cells $physical_cells $out_dir/netlist/$design.v
  write_verilog -include_pwr_gnd $out_dir/netlist/${design}_physical.v
}

# =============================================================================
# Parasitics
# =============================================================================
# The kit's rules hold one model, so one extraction serves every corner.
# Each corner still gets a file of its own name, which the timing views read.
if {$view eq "spef"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach code {SS TT FF} {
    write_spef $out_dir/spef/${design}_$code.spef
  }
}

# =============================================================================
# Timing model of a corner
# =============================================================================
# One corner a session: with several loaded, a model takes the slow corner's
# clock-to-output. The clock ports lose their driving cell, which the model
# would otherwise add to every arc.
#
# The resets' bound is a max delay without clock latency, which Liberty cannot
# hold, so the model takes them as false paths and carries no arc for them.
if {$view eq "lib"} {
  set code      [handoff_env HANDOFF_CORNER]
  set mode_sdc  $out_dir/sdc/${design}_func.sdc
  set model_sdc $out_dir/lib/model_$code.sdc

  read_corner $code
  read_spef $out_dir/spef/${design}_$code.spef

  set clock_ports {}
  foreach line [split [read_text $mode_sdc] "\n"] {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
      lappend clock_ports $port
    }
  }
  set kept {}
  set dropped 0
  foreach line [split [read_text $mode_sdc] "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != [llength $clock_ports]} {
    error "handoff: $dropped driving cells dropped for the clock ports $clock_ports"
  }
  set text [join $kept "\n"]

  # Reset bound to a false path
  set reset_bound {set_max_delay -ignore_clock_latency\\\n\s+-from \[list \[get_ports \{reg_rst_n\}\]\\\n\s+\[get_ports \{rst_n\}\]\] [0-9.]+\n}
  set reset_false "# Asynchronous resets into synchronisers carry no arc, the block meets their bound (integration notes, section 2.3)\n"
  append reset_false "set_false_path -from \[get_ports {rst_n reg_rst_n}\]\n"
  if {[regsub $reset_bound $text $reset_false text] != 1} {
    error "handoff: $mode_sdc has no max delay from reg_rst_n and rst_n to replace"
  }
  write_text $model_sdc $text

  read_sdc $model_sdc
  write_timing_model -library_name ${design}_$code -cell_name $design $out_dir/lib/${design}_$code.lib
}

# =============================================================================
# Abstract
# =============================================================================
# Every layer that the block uses is blocked over the whole die, so the chip
# routes only around it, except M9. M9 holds nothing but the supply straps,
# which are the block's pins, so its blockage goes and the chip's own M9
# straps can run onto them.
if {$view eq "lef"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$net getSigType] ni {POWER GROUND}} {
          error "handoff: [$net getName] has a special wire on M9"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9" && [$bterm getSigType] ni {POWER GROUND}} {
          error "handoff: pin [$bterm getName] lies on M9"
        }
      }
    }
  }

  set abstract $out_dir/lef/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract.raw
  set text [read_text $abstract.raw]
  set cut [regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $text "\n" text]
  if {$cut != 1} {
    error "handoff: the abstract has no M9 blockage to take out"
  }
  write_text $abstract $text
  file delete $abstract.raw
}

# =============================================================================
# Scan chains
# =============================================================================
# The chain list after the clock tree names each chain's registers in shift
# order. Each chain is traced in the routed netlist from its scan_in port,
# through the repair buffers, from register to register to its scan_out
# port, and must meet the list at every step.
if {$view eq "scan"} {
  set chain_file [handoff_env HANDOFF_CHAINS]

  set chains {}
  foreach line [split [read_text $chain_file] "\n"] {
    if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock_name]} {
      lappend chains [list $index $clock_name]
      set members($index) {}
    } elseif {[string trim $line] ne ""} {
      lappend members($index) [string trim $line]
    }
  }

  # Driver of a net through buffers and inverters, with the inversions
  proc trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return [list none "" $inversions]
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return [list register [$inst getName] $inversions]
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [list cell [$inst getName] $inversions]
      }
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
  }

  set report [open $out_dir/scan/${design}_scan.txt w]
  set failures 0
  set summary {}
  foreach chain $chains {
    lassign $chain index clock_name
    set names $members($index)
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    # Head: the port through buffers to the first register's SI
    set first [$block findInst [lindex $names 0]]
    lassign [trace_back [[$first findITerm SI] getNet]] kind name inversions
    if {$kind ne "port" || $name ne $scan_in} {
      puts "handoff: chain $index starts at $kind $name, not at $scan_in"
      incr failures
    }

    # Body: each register's SI from the register before it
    set previous [lindex $names 0]
    foreach name [lrange $names 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "handoff: chain $index names $name, which the database lacks"
        incr failures
        break
      }
      lassign [trace_back [[$inst findITerm SI] getNet]] kind driver between
      if {$kind ne "register" || $driver ne $previous} {
        puts "handoff: chain $index, $name shifts from $kind $driver, not from $previous"
        incr failures
        break
      }
      incr inversions [expr {$between + 1}]
      set previous $name
    }

    # Tail: the scan_out port back to the last register
    set port [$block findBTerm $scan_out]
    lassign [trace_back [$port getNet]] kind name between
    if {$kind ne "register" || $name ne $previous} {
      puts "handoff: $scan_out is driven by $kind $name, not by the chain's last register $previous"
      incr failures
    }
    incr inversions [expr {$between + 1}]

    lappend summary [list $index $clock_name $scan_in $scan_out [llength $names] $inversions]
  }

  puts $report "# Scan chains of $design in shift order, from scan_in to scan_out"
  puts $report "# Shift: scan_en = 1, one bit a rising edge of the chain's clock."
  puts $report "# Inversions count the registers' inverting outputs and the inverters"
  puts $report "# between the ports and the registers. Register names are the"
  puts $report "# netlist's escaped identifiers without the leading backslash."
  puts $report ""
  puts $report [format "%-6s %-8s %-13s %-13s %7s %11s" chain clock scan_in scan_out length inversions]
  foreach row $summary {
    puts $report [format "%-6s %-8s %-13s %-13s %7d %11d" {*}$row]
  }
  foreach row $summary {
    lassign $row index clock_name scan_in scan_out length inversions
    puts $report ""
    puts $report "chain $index clock $clock_name scan_in $scan_in scan_out $scan_out length $length inversions $inversions"
    set position 0
    foreach name $members($index) {
      puts $report [format "  %5d %s" $position [string map {\\ ""} $name]]
      incr position
    }
  }
  close $report

  if {$failures} {
    error "handoff: $failures scan chains differ from the netlist"
  }
  puts "handoff: [llength $summary] scan chains traced in the netlist"
}
