# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% instead of 5%, and its setup checks 10% more.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# TEST CONTROLS
# Shift holds scan enable and test mode high, so that every flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
# Timing views are written without the driving cell, because write_timing_model would count it into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set data_inputs [get_ports {lane_rx_block* lane_rx_valid* reg_select reg_write reg_addr* reg_strobe* reg_wdata* time_count* time_tick core_reset scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$core_arrival -max 4000 $data_inputs
set_input_delay {*}$core_arrival -min 0 $data_inputs
set_output_delay {*}$core_arrival -max 4000 $data_outputs
set_output_delay {*}$core_arrival -min 0 $data_outputs
