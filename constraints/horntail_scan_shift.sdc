# ==============================================================================
# horntail_scan_shift.sdc
# Top level constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk  -period 10000 [get_ports ahb_clk]

set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold  8  [get_clocks ahb_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift with the reset synchronizers bypassed and every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# The tester holds both resets deasserted while it shifts. With test_mode
# high the reset pins reach the registers directly, so a pin that moved would
# be data into the other domain's reset synchronizer and through the ready
# gating to ahb_hreadyout.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ahb_rst_n]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The predictor macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge  [at_mean_arrival ahb_clk]

# ------------------------------------------------------------------------------
# core_clk: every core port at half the shift period
# ------------------------------------------------------------------------------

# The pins that the mode holds above carry no budget
set core_inputs [get_ports {lookup_valid lookup_addr lookup_opcode lookup_agent lookup_tag invalidate_credit invalidate_done scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {lookup_ready result_valid result_tag result_hit result_presence invalidate_valid invalidate_addr invalidate_targets invalidate_active mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]

set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ------------------------------------------------------------------------------
# ahb_clk: AHB-Lite slave and scan chain 19
# ------------------------------------------------------------------------------

set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready scan_in[19]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata scan_out[19]}]

set_input_delay  {*}$ahb_edge -max 5000 $ahb_inputs
set_input_delay  {*}$ahb_edge -min 0    $ahb_inputs
set_output_delay {*}$ahb_edge -max 5000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The two shift clocks stay asynchronous. Chains never cross between them, so
# the only paths are the functional synchronizer inputs, bounded as in the
# functional mode with no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
