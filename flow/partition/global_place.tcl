source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/scan_swap.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries $slow_corner
read_db $build_dir/3_pdn.odb
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
source $platform_dir/setRC.tcl
apply_dont_use

# SCAN FLOPS
swap_scan_flops scan_en
global_connect

# ROUTING LAYERS
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65
global_connect

# CHECKS
check_constrained
check_macros
check_supply_pins

write_db $build_dir/4_global_place.odb
