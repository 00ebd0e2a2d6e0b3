# =============================================================================
# lef.tcl  Technology, cell and macro LEF of the kit
# =============================================================================

if {![info exists platform_dir]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform_dir $::env(PLATFORM_DIR)
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
