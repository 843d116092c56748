source $::env(ROOT)/flow/common/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_db $build_dir/5_3_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route -output_drc $report_dir/5_4_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

write_db $build_dir/5_4_route.odb
