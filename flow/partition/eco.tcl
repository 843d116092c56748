source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
source $::env(ROOT)/flow/partition/corners.tcl
source $::env(ROOT)/flow/partition/reports.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $build_dir/5_4_route.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_4_route.spef
}
write_stage_summary 5_5_eco_before $report_dir

# HOLD BY THRESHOLD VOLTAGE, THEN REPAIR ON EXTRACTED PARASITICS
# The swapped registers keep their footprint, so the snapshot is taken after the swap, and only what the repair
# changes afterwards is legalized and routed again.
set block [ord::get_db_block]
eco_hold_vt_swap 2.0 50.0
set before [eco_snapshot]
eco_repair

set changed [eco_legalize $before {}]

# With nothing changed, the routed database is passed on as it stands.
if {[dict size $changed] > 0} {
  eco_reroute $changed $report_dir/5_5_eco_congestion.rpt $report_dir/5_5_eco_drc.rpt
  check_supply_pins
}
estimate_parasitics -global_routing
write_stage_summary 5_5_eco $report_dir
write_db $build_dir/5_5_eco.odb
