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
# Two rounds, because legalization and rerouting after the first took 9 ps of hold, and the clock gate enables needed
# a second setup pass. The slew margin keeps pins below the slow corner's 320 ps once the wires are extracted.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  repair_setup 5
  repair_timing -hold -hold_margin 14
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion_repaired_$round.rpt
  estimate_parasitics -global_routing
  write_stage_summary 5_3_global_route_round_$round $report_dir
}
check_placement -verbose
check_supply_pins

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

write_stage_summary 5_3_global_route $report_dir
write_db $build_dir/5_3_global_route.odb
