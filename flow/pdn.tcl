# =============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M6 straps repeat every 5.4 um. Each M8 strap is centred on an M6 strap of
# its own net (power in the second period, ground in the third, then every
# 21.6 um). A strap's offset places its centre.
set strap_pitch   5.4
set m6_width      0.288
set m6_spacing    0.096
set m6_offset     0.513
set mesh_pitch    [expr {4 * $strap_pitch}]
set mesh_width    1.6
set m8_first      [expr {$m6_offset + $strap_pitch}]
set m8_second     [expr {$m6_offset + $m6_width + $m6_spacing + 2 * $strap_pitch}]
set m8_spacing    [expr {$m8_second - $m8_first - $mesh_width}]

# M6 and M8 run in parallel, so M7 straps join them where they cross. M7
# must not run horizontally for more than 640 nm, which rules out joining M6
# to M8 by stacked vias along their whole overlap. The M7 straps are 0.288 um
# wide (the width of the V6 bar cut) and lie on M7 tracks, every 168 tracks.
set m7_width      0.288
set m7_spacing    0.096
set m7_pitch      10.752
set m7_offset     0.416

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $mesh_pitch -offset $m8_first
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 8.0 -pitch $mesh_pitch -offset 5.0

# Cut pitches keep the vias above M6 at the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Macro supply pins are M4 bars across the whole macro; the core's M5 straps
# land on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
