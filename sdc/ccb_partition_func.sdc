# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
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
# Functional mode holds scan enable and test mode low, so that SI pins and clock gate overrides stay out of the timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
# Timing views are written without the driving cell, because write_timing_model would count it into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Lane group
set lane_inputs [get_ports {lane_rx_block* lane_rx_valid*}]
set lane_outputs [get_ports {lane_slip*}]
set_input_delay {*}$core_arrival -max 480 $lane_inputs
set_input_delay {*}$core_arrival -min -12 $lane_inputs
set_output_delay {*}$core_arrival -max 460 $lane_outputs
set_output_delay {*}$core_arrival -min 0 $lane_outputs

# Fabric
set fabric_outputs [get_ports {fabric_block* fabric_valid* fabric_start* fabric_filler*}]
set_output_delay {*}$core_arrival -max 470 $fabric_outputs
set_output_delay {*}$core_arrival -min -40 $fabric_outputs

# Register bus
set register_inputs [get_ports {reg_select reg_write reg_addr* reg_strobe* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ready}]
set_input_delay {*}$core_arrival -max 470 $register_inputs
set_input_delay {*}$core_arrival -min 0 $register_inputs
set_output_delay {*}$core_arrival -max 470 $register_outputs
set_output_delay {*}$core_arrival -min -15 $register_outputs

# Time bus
set time_inputs [get_ports {time_count* time_tick}]
set_input_delay {*}$core_arrival -max 470 $time_inputs
set_input_delay {*}$core_arrival -min 0 $time_inputs

# Reset
set reset_inputs [get_ports {core_reset}]
set_input_delay {*}$core_arrival -max 470 $reset_inputs
set_input_delay {*}$core_arrival -min 0 $reset_inputs

# Scan data
# The chains cross the partition edge through the top's lockup latches, which pass data on the falling edge.
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_arrival -max 660 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 530 $scan_outputs
set_output_delay {*}$core_arrival -min -50 $scan_outputs
