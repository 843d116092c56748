source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
source [file dirname [info script]]/kearsarge_ccb_derates.sdc

# TEST CONTROLS
# Scan and the reset bypass are held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
# Timing views are written without the driving cell, because write_timing_model would count it into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]

set lane_inputs [get_ports {lane_rx_block* lane_rx_valid* lane_phy_ready*}]
set_input_delay {*}$core_outside -max 380 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports {lane_slip* lane_phy_enable*}]
set_output_delay {*}$core_outside -max 380 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

set fabric_outputs [get_ports {fabric_block* fabric_valid* fabric_start* fabric_filler*}]
set_output_delay {*}$core_outside -max 470 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

set frame_inputs [get_ports {frame_sync frame_number*}]
set_input_delay {*}$core_outside -max 420 $frame_inputs
set_input_delay {*}$core_outside -min 0 $frame_inputs

# Scan pins carry no functional data, but the chain ends are real paths in this mode
# too. They take 40% of the period (376.4 ps), as in shift. Chain 16 is on apb_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 376.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 376.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB_CLK PORTS
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set apb_scan_input [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -max 4000 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input

set apb_scan_output [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -max 4000 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# RESET INPUTS
# Each reset is asynchronous and enters through its own synchronizer, so only the
# wire to the first stage is bounded, to one core period. No clocked check reaches
# the two first stages, and check_setup lists them as unconstrained endpoints.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes an early or late edge one cycle apart either way, so hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]
# As for core_rst_n, bounded to one core period on its way to the apb_clk synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports apb_rst_n]
# As for core_rst_n, no hold check into the synchronizer.
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK DOMAIN CROSSINGS
source [file dirname [info script]]/kearsarge_ccb_crossings.sdc
