# =============================================================================
# report.tcl  Timing, area, threshold mix and congestion of a stage
# =============================================================================

set report_dir $pnr_dir/reports

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
report_worst_slack -max > $report_dir/${stage}_wns.txt
report_tns > $report_dir/${stage}_tns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

# -----------------------------------------------------------------------------
# Cells, area and threshold mix
# -----------------------------------------------------------------------------
# Utilisation counts every cell but filler and decap, taps included, plus the
# macros, over the core area.
set cells 0
set taps 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match TAPCELL* $name]} {
    incr taps
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr flops
  }
}
# -----------------------------------------------------------------------------
# Macro pins
# -----------------------------------------------------------------------------
# Clock-pin slew of every macro (once the tree is built), and the hold cells
# that drive one macro's address or enable pin alone, as on a multiplexer's
# output net: the chain loop must have none. Write data broadcast to a bank
# is no part of the loop.
set macro_clock_slew 0.0
set macro_hold_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slew [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] slew_max]
  set macro_clock_slew [expr {max($macro_clock_slew, $slew)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set macro_loads 0
    set hold_driver 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match hold* [[$pin getInst] getName]]} {
        set hold_driver 1
      } elseif {[[[$pin getInst] getMaster] isBlock]} {
        incr macro_loads
      }
    }
    if {$hold_driver && $macro_loads == 1} {
      incr macro_hold_cells
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
puts $summary [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" taps $taps]
puts $summary [format "%-22s %d" scan_flops $flops]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.1f" core_area_um2 $core_area]
puts $summary [format "%-22s %.2f" utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %.2f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
if {[info exists ::clock_tree_built]} {
  puts $summary [format "%-22s %.1f" macro_clock_slew_ps $macro_clock_slew]
}
puts $summary [format "%-22s %d" loop_pin_hold_cells $macro_hold_cells]
close $summary
puts [read [open $report_dir/${stage}_summary.txt]]

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A global route of the placed cells; the report file lists each overflowing
# gcell edge. Its routes are not saved.
if {[info exists report_congestion] && $report_congestion} {
  set congestion_file $report_dir/${stage}_congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $congestion_file
  puts "congestion: see the GRT lines above and $congestion_file"
}
