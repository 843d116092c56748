source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
source [file dirname [info script]]/kearsarge_ccb_derates.sdc

# TEST CONTROLS
# Shift holds scan enable and the reset and clock-gate bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# Timing views are written without the driving cell, because write_timing_model would count it into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CORE_CLK PORTS
# The tester drives every port at 40% of the shift period. With test_mode set the core
# reset bypasses its synchronizer and is timed as an ordinary input.
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n lane_rx_block* lane_rx_valid* lane_phy_ready* frame_sync frame_number*}]
set core_outputs [get_ports {lane_slip* lane_phy_enable* fabric_block* fabric_valid* fabric_start* fabric_filler*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB_CLK PORTS
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[16]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
source [file dirname [info script]]/kearsarge_ccb_crossings.sdc
