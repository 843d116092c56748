source $::env(ROOT)/flow/common/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set picture_dir $build_dir/pictures
file mkdir $report_dir $picture_dir
set_thread_count $::env(THREADS)

read_timing_libraries $slow_corner
read_db $build_dir/5_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# LAYOUT
save_image -resolution 0.2 $picture_dir/ccb_partition_placed.png

# CONGESTION
# This global route only estimates congestion. Nothing is written back to the checkpoint.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/5_place_congestion.rpt
save_image -resolution 0.2 -display_option [list "Heat Maps/Routing Congestion" true] \
  $picture_dir/ccb_partition_congestion.png
