source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_views slow
read_db $out_dir/5_1_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
# The router's report is written after every pass, so that a stopped run still shows where its markers lie.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1
puts "router violations: [detailed_route_num_drvs]"

write_db $out_dir/5_2_route.odb
