# ==============================================================================
# horntail_slice_mbist.sdc
# Slice partition constraints, MBIST mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 952 [get_ports core_clk]

set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The top holds mbist_active for the whole march, which keeps every group
# awake and the banks idle, with scan held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_active]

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
# Budgets at the partition pins
# ------------------------------------------------------------------------------

# The budgets count the time spent outside the partition.
#
#   From a top register        250 ps   clock to output 75, about 200 um of
#                                       buffered wire 125, clock arrival
#                                       offset between the levels 50
#   From the spine's north     330 ps   clock to output 75, up to 300 um of
#   half                                wire 190, arrival offset 50, rounded
#   To a top register          380 ps   about 200 um of wire 130, result slot
#                                       select 150, setup 25, arrival
#                                       offset 50, rounded
#   Test                       476 ps   half the period
#
# The lane register launches at edge 2 and the entry register captures at
# edge 3, which leaves 673 ps inside for the entry stage. The merge register
# launches the result at edge 7 and the top captures it at edge 8, which
# leaves 543 ps for the path to the pin.

# ------------------------------------------------------------------------------
# core_clk: lanes, wake requests, channel and reset from top registers
# ------------------------------------------------------------------------------

set from_top [get_ports {core_rst_n lane_valid lane_line lane_opcode lane_agent lane_port lane_slot wake_request inv_credit inv_done}]

set_input_delay {*}$core_edge -max 250 $from_top
set_input_delay {*}$core_edge -min 0   $from_top

# ------------------------------------------------------------------------------
# core_clk: results, credits, status and channel to top registers
# ------------------------------------------------------------------------------

set to_top [get_ports {lane_credit bank_result_valid bank_result_port bank_result_slot bank_result_hit bank_result_presence bank_result_agent bank_result_group group_awake init_done bank_idle parity_error eviction reserved_opcode inv_valid inv_line inv_targets inv_active credit_overflow mbist_error}]

set_output_delay {*}$core_edge -max 380 $to_top
set_output_delay {*}$core_edge -min 0   $to_top

# ------------------------------------------------------------------------------
# core_clk: configuration and MBIST from the register block and controller
# ------------------------------------------------------------------------------

set from_spine [get_ports {sleep_enable sleep_interval_exp mbist_active mbist_enable mbist_write mbist_read mbist_addr mbist_data}]

set_input_delay {*}$core_edge -max 330 $from_spine
set_input_delay {*}$core_edge -min 0   $from_spine

# ------------------------------------------------------------------------------
# core_clk: test
# ------------------------------------------------------------------------------

set test_inputs [get_ports {test_mode scan_en scan_in}]

set_input_delay  {*}$core_edge -max 476 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 476 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out]
