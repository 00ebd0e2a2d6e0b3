# =============================================================================
# setup.tcl  Libraries, design, constraints and layers for tcf
# =============================================================================

# -----------------------------------------------------------------------------
# Paths and run settings
# -----------------------------------------------------------------------------
proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Settings of a derived layout
# -----------------------------------------------------------------------------
# Each layout script takes a value by name with the 1.0 value as its default.
# A derived layout's settings file, named by FLOW_SETTINGS, sets the values
# in which it differs, as elements of the array 'setting'.
set settings_file [flow_env FLOW_SETTINGS ""]
if {$settings_file ne ""} {
  source $settings_file
}

proc setting {name default} {
  if {[info exists ::setting($name)]} {
    return $::setting($name)
  }
  return $default
}

set platform_dir  [flow_env PLATFORM_DIR  $::env(FLOW_HOME)/platforms/asap7]
set pnr_dir       [flow_env PNR_DIR       build/pnr]
set netlist       [flow_env SYNTH_NETLIST build/synth/tcf.v]
set sdc_file      [flow_env FUNC_SDC      constraints/tcf_func.sdc]
set dont_use_file [flow_env DONT_USE      build/celllist/dont_use.txt]
set corners       [flow_env CORNERS       slow]
set db_in         [flow_env DB_IN         ""]

set_thread_count 4
file mkdir $pnr_dir/reports

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
if {$db_in eq ""} {
  source [file join [file dirname [info script]] lef.tcl]
}

# -----------------------------------------------------------------------------
# Timing views by corner
# -----------------------------------------------------------------------------
# The macros ship a typical view only, read at every corner and derated in the SDC.
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT
set cell_families {AO INVBUF OA SIMPLE SEQ}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set code $corner_code($corner)
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach family $cell_families {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*
      read_liberty {*}$corner_option [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$master.lib
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {$db_in eq ""} {
  read_verilog $netlist
  link_design tcf
} else {
  read_db $db_in
}

# Behind the clock tree the SDC's port budgets count from the mean arrival at
# the registers, which its helper takes from this variable.
if {[flow_env CLOCK_TREE_BUILT 0]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {[flow_env CLOCK_TREE_BUILT 0]} {
  set_propagated_clock [all_clocks]
}

# scan_en stays free in the layout's own timing, although the SDC holds it:
# the repairs then see the slews of its buffer tree and the hold of the shift
# paths, which sign-off checks in each mode.
unset_case_analysis [get_ports scan_en]

# Repairs keep the buffer that each port got.
set_opt_config -keep_port_buffers 1

# -----------------------------------------------------------------------------
# Wires and layers
# -----------------------------------------------------------------------------
source $platform_dir/setRC.tcl

# Clock nets run on M5 and above, whose resistance is far below the platform's
# clock estimate.
set_wire_rc -clock -layer M5

# M1 carries the cell pins and rails, so signals start on M2. M8 and M9
# carry only power. The floorplan applies the layers once tracks exist.
set signal_layers M2-M7
set clock_layers  M4-M7
if {$db_in ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# -----------------------------------------------------------------------------
# Approved cell list
# -----------------------------------------------------------------------------
set dont_use_cells {}
set handle [open $dont_use_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend dont_use_cells $line
  }
}
close $handle
set_dont_use $dont_use_cells
