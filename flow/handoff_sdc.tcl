# =============================================================================
# handoff_sdc.tcl  Hand-off constraints of a mode, for OpenSTA
# =============================================================================

# The project SDC is read at all three corners behind the built tree, as the
# clock tree stage reads it, so that each port budget counts from the
# register nearest the mean clock arrival at every corner. write_sdc then
# names that register, and the helper drops out.
#
# This runs in OpenSTA rather than the router: the router passes the clock
# through a clock gate whose test enable is held at 1, so in mode shift it
# can take a gated register as the reference, where OpenSTA, the timer of
# sign-off, finds no clock and leaves every port path of the mode untimed.

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(HANDOFF_DIR)
set mode         $::env(HANDOFF_MODE)
set source_sdc   $::env(HANDOFF_SOURCE_SDC)
set design       tcf

define_corners SS TT FF
foreach code {SS TT FF} {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*
      read_liberty -corner $code [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $code $platform_dir/lib/NLDM/$master.lib
  }
}

read_verilog $out_dir/netlist/$design.v
link_design $design
foreach code {SS TT FF} {
  read_spef -corner $code $out_dir/spef/${design}_$code.spef
}

set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# A reference pin without a clock leaves every port of the mode untimed. In
# mode shift OpenSTA also leaves the registers behind clock gates unclocked,
# so only a count of none fails here.
set timed 0
set ports 0
foreach port [get_ports *] {
  incr ports
  if {[get_property $port slack_max] ne "INF"} {
    incr timed
  }
}
puts "handoff: $timed of $ports ports timed in mode $mode"
if {$timed == 0} {
  error "handoff: no port is timed in mode $mode"
}

# The macros' derates come out once for each corner's library and in no set
# order, so they are written once each, sorted, where the first one stood.
set written $out_dir/sdc/${design}_$mode.sdc
write_sdc -no_timestamp $written.raw
set handle [open $written.raw]
set lines [split [read $handle] "\n"]
close $handle
set derates [lsort -unique [lsearch -all -inline -regexp $lines {^set_timing_derate .*get_lib_cells}]]
set first [lsearch -regexp $lines {^set_timing_derate .*get_lib_cells}]
set kept [lsearch -all -inline -not -regexp $lines {^set_timing_derate .*get_lib_cells}]
if {$first >= 0} {
  set kept [linsert $kept $first {*}$derates]
}
set handle [open $written w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $written.raw
