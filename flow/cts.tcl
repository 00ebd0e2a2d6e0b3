# =============================================================================
# cts.tcl  Clock trees of clk and reg_clk, hold repair at both corners
# =============================================================================

if {![info exists ::env(DB_IN)]} {
  set ::env(DB_IN) build/pnr/2_place.odb
}
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
set stage 3_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree builder
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers that launch into them. Their clock pins are taken off
# for the build and hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# LVT buffers: SLVT is kept for the chain loop and the shadow search, and RVT
# ones add insertion delay that the port budgets pay for.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
  -buf_list             $clock_buffers \
  -root_buf             BUFx12_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -max_skew             30

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------
# Each macro hangs one level above the leaf nearest to it that feeds registers
# with no clock gate on the way, through a buffer of its own at the top of its
# channel. That buffer takes the place of the leaf buffer in the registers'
# path, and keeps the long channel wire to a lower macro's clock pin sharp.
set macro_clock_buffer BUFx8_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  if {[ungated_leaf $net]} {
    set box [$inst getBBox]
    lappend leaves [list $net [$box xCenter] [$box yCenter]]
  }
}

set macro_clock_nets {}
set band_top 0
foreach inst $macros {
  set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
}

foreach inst $macros {
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $pin connect $parent
  set location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double($band_top) / $dbu + 3.0}]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"] \
    -location $location -buffer_name macro_clock -net_name macro_clock]
  lappend macro_clock_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]]]
  puts [format "cts: %s clocked from %s through %s" [$inst getName] [$parent getName] [get_full_name $buffer]]
}

# A lower macro's clock pin lies 42 um down its channel. Wide wire on M6 and M7
# keeps the edge there within the 60 ps clock-pin slew limit; 0.16 um is a
# width of those layers' width tables, which the router keeps.
create_ndr -name macro_clock -width {M6:M7 0.16} -spacing {M6:M7 0.064}
foreach net $macro_clock_nets {
  set_net_routing -layers M6-M7 [get_nets $net]
  assign_ndr -ndr macro_clock -net $net
}

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
scan_reorder $pnr_dir/scan_chains.txt $pnr_dir/scan_chains_cts.txt

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_clock_tree
report_clock_skew > $pnr_dir/reports/3_cts_skew.txt

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
# Nets from the bank multiplexers to the macro pins belong to the chain loop:
# they get no hold cells, so hold delay goes ahead of the multiplexers. A net
# that reaches several macros is a register's broadcast (write data of a whole
# bank), no multiplexer output, and stays free for buffering.
set macro_input_nets {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set macro_loads 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macro_loads
      }
    }
    if {$macro_loads == 1} {
      lappend macro_input_nets [$net getName]
    }
  }
}
set_dont_touch [get_nets [lsort -unique $macro_input_nets]]
puts "cts: [llength [lsort -unique $macro_input_nets]] multiplexer-to-macro nets kept free of hold cells"

repair_timing -setup
repair_timing -hold -hold_margin 5

# The scan_en tree sits under case analysis in both modes, so the repairs
# above pass it by; sign-off still holds its pins to the slew limit.
repair_design -case_ports -slew_margin 15
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# New cells join the supply nets.
global_connect
write_db  $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def

set report_congestion 0
source [file join [file dirname [info script]] report.tcl]
