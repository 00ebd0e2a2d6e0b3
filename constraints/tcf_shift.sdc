# =============================================================================
# tcf_shift.sdc  Scan shift mode constraints (ps, fF)
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk reg_clk}]

# =============================================================================
# Variation
# =============================================================================

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Mode
# =============================================================================

# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Ports
# =============================================================================

# Core clock interfaces
set resolution_inputs  [get_ports {res_valid res_target[*] res_context[*] res_seq[*] res_exit res_kind[*] res_restart res_return_offset[*]}]
set resolution_outputs [get_ports {res_ready res_confirm res_confirm_seq[*]}]
set fetch_inputs       [get_ports fetch_ready]
set fetch_outputs      [get_ports {fetch_valid fetch_addr[*] fetch_length[*] fetch_seq[*] fetch_redirect fetch_source[*] fetch_low_confidence}]
set fill_inputs        [get_ports {fill_valid fill_guest[*] fill_context[*] fill_host[*] fill_length[*] fill_kinds[*] fill_link0[*] fill_link1[*] fill_return_link[*] fill_tag[*] fill_op[*] fill_reserved[*]}]
set fill_outputs       [get_ports fill_credit]
set miss_inputs        [get_ports miss_ready]
set miss_outputs       [get_ports {miss_valid miss_target[*] miss_context[*] miss_tag[*]}]

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# Scan chains: 0 to 14 on clk, 15 on reg_clk
set core_scan_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_inputs  [get_ports {scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[15]}]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock clk
# =============================================================================

# The data ports keep their functional budgets while the chains shift.

set core_side [at_mean_arrival clk]

# Exit resolution
set_input_delay  {*}$core_side -max 475 $resolution_inputs
set_input_delay  {*}$core_side -min 0   $resolution_inputs
set_output_delay {*}$core_side -max 475 $resolution_outputs
set_output_delay {*}$core_side -min 0   $resolution_outputs

# Host fetch
set_input_delay  {*}$core_side -max 380 $fetch_inputs
set_input_delay  {*}$core_side -min 0   $fetch_inputs
set_output_delay {*}$core_side -max 380 $fetch_outputs
set_output_delay {*}$core_side -min 0   $fetch_outputs

# Translator fill
set_input_delay  {*}$core_side -max 430 $fill_inputs
set_input_delay  {*}$core_side -min 0   $fill_inputs
set_output_delay {*}$core_side -max 430 $fill_outputs
set_output_delay {*}$core_side -min 0   $fill_outputs

# Miss request
set_input_delay  {*}$core_side -max 430 $miss_inputs
set_input_delay  {*}$core_side -min 0   $miss_inputs
set_output_delay {*}$core_side -max 430 $miss_outputs
set_output_delay {*}$core_side -min 0   $miss_outputs

# Scan chains 0 to 14: a fifth of the shift period for the tester on each side
set_input_delay  {*}$core_side -max 2000 $core_scan_inputs
set_input_delay  {*}$core_side -min 0    $core_scan_inputs
set_output_delay {*}$core_side -max 2000 $core_scan_outputs
set_output_delay {*}$core_side -min 0    $core_scan_outputs

# =============================================================================
# Clock reg_clk
# =============================================================================

set register_side [at_mean_arrival reg_clk]

# Register port
set_input_delay  {*}$register_side -max 2500 $register_inputs
set_input_delay  {*}$register_side -min 0    $register_inputs
set_output_delay {*}$register_side -max 2500 $register_outputs
set_output_delay {*}$register_side -min 0    $register_outputs

# Scan chain 15
set_input_delay  {*}$register_side -max 2000 $register_scan_inputs
set_input_delay  {*}$register_side -min 0    $register_scan_inputs
set_output_delay {*}$register_side -max 2000 $register_scan_outputs
set_output_delay {*}$register_side -min 0    $register_scan_outputs

# =============================================================================
# Crossings between clk and reg_clk
# =============================================================================

# The functional crossings stay in the netlist while the chains shift, and
# keep the bounds of the functional mode: held data behind a two-stage
# synchroniser settles within one functional period of the capturing clock.

# Register port into the core: one core period
set_max_delay 952 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Held data has no hold check into the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Core back to the register port: one functional register-port period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Held data has no hold check into the register port
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# =============================================================================
# Reset inputs
# =============================================================================

# The raw resets are asynchronous and enter only the first stage of their
# reset synchronisers, so they are placed on the core clock at the pin.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_side 0 $reset_inputs

# Asynchronous resets bounded to one core period
set_max_delay 952 -ignore_clock_latency -from $reset_inputs

# Asynchronous resets have no hold check
set_false_path -hold -from $reset_inputs
