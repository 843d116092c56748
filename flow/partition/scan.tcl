source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/scan_stitch.tcl
source $::env(ROOT)/flow/partition/corners.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_timing_libraries $slow_corner
read_db $build_dir/5_place.odb
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
free_test_controls

# SCAN CHAINS
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
stitch_scan_chains core_clk $scan_inputs $scan_outputs
report_scan_chains $scan_inputs $scan_outputs $report_dir/scan_chains.txt

# PORT BUFFERS
# Every switching port meets a buffer. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_driver

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supply_pins
estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/5_1_scan.odb
