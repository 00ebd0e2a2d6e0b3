# =============================================================================
# compact_settings.tcl  Layout settings of the compact derivative (2.0)
# =============================================================================

# Every value here differs from the 1.0 layout; all others are 1.0's, as the
# layout scripts give them. The derivation is in the specification, section
# 14.7.

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# None: the layout takes the 1.1 netlist as it is.

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# 535 rows, the most under the die goal of 43,000 um2 with 1.0's margins:
# die 293.22 x 146.61 um (42,989.6 um2).
set setting(core_width)       288.90
set setting(core_height)      144.45
set setting(die_area_max)     43000.0
set setting(utilisation_goal) 0.74

# -----------------------------------------------------------------------------
# Macro band
# -----------------------------------------------------------------------------
# Channel from the trial global route of the band; the left column takes
# what remains of 288.90 - 217.36 um.
set setting(channel)          7.344

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# 1.0's pin order: the pins of each region keep their places along the
# region that 1.0's layout gave them (1.0 pin table), scaled to the region
# of this die.
set setting(pin_table)         doc/tcf_pins.csv
set setting(pin_table_regions) {
  res_*   {0.0 155.25}
  fetch_* {155.25 310.50}
  fill_*  {0.0 155.25}
  miss_*  {0.0 155.25}
  reg_*   {0.0 30.18}
  clk     {0.0 30.18}
  rst_n   {0.0 30.18}
  scan_*  {0.0 30.18}
}
