# ==============================================================================
# horntail_slice_scan_shift.sdc
# Slice partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift with every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The way-group macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# core_clk: every port at half the shift period
# ------------------------------------------------------------------------------

set inputs [delete_from_list [all_inputs] [get_ports core_clk]]

set_input_delay  {*}$core_edge -max 5000 $inputs
set_input_delay  {*}$core_edge -min 0    $inputs
set_output_delay {*}$core_edge -max 5000 [all_outputs]
set_output_delay {*}$core_edge -min 0    [all_outputs]
