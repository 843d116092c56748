source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/partition/corners.tcl
source $::env(ROOT)/flow/partition/reports.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $build_dir/5_2_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
apply_dont_use

# GLOBAL ROUTE
# The reserved M6 bands are routing blockages in the floorplan, so no route enters them.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_report_file $report_dir/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary 5_3_global_route_first $report_dir

# REPAIR ON ROUTED PARASITICS
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion_repaired.rpt
check_placement -verbose
check_supply_pins
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

write_stage_summary 5_3_global_route $report_dir
write_db $build_dir/5_3_global_route.odb
