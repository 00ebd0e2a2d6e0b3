# =============================================================================
# synth.tcl  Synthesis of tcf with gatesyn
# =============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Slow corner cells first, since the first file sets the units; macros last
foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_lef $::env(LEF_FILES)

# Approved list, scan twins and threshold voltages
set barred_file [open $::env(SYNTH_DONT_USE)]
set barred [split [string trim [read $barred_file]] "\n"]
close $barred_file
set_dont_use $barred

# Combinational SLVT cells cost more here, so that only late paths take them.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names, values and polarity for the RTL check and the
# scan swap, which needs a flip-flop for every register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The top's own SHADOW_ENTRIES stands unless make names another
set parameters {}
if {[info exists ::env(SHADOW_ENTRIES)] && $::env(SHADOW_ENTRIES) ne ""} {
  set parameters [list -parameter SHADOW_ENTRIES=$::env(SHADOW_ENTRIES)]
}
read_rtl -top $top {*}$parameters $::env(RTL_FILES)

# =============================================================================
# Constraints
# =============================================================================

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival. A zero
# latency has the estimate count them so too, not from the clock source.
set_clock_latency 0 [all_clocks]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                   > $out_dir/results.txt
report_cell_usage -flat          > $out_dir/cells.txt
report_estimate -path_count 4    > $out_dir/estimate.txt
report_checks -path_count 20     > $out_dir/paths.txt
write_register_record -flat        $out_dir/registers.tsv
write_netlist                      $::env(SYNTH_NETLIST)
