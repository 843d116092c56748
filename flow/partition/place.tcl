source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set picture_dir $build_dir/pictures
file mkdir $report_dir $picture_dir
set_thread_count $::env(THREADS)

read_timing_libraries $slow_corner
read_db $build_dir/4_global_place.odb
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Repair works in LVT and RVT first. SLVT is released only if setup still fails, and its share is reported.
repair_design
repair_timing -setup -repair_tns 100
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [get_lib_cells $dont_use_cells]
  repair_timing -setup -repair_tns 100
}
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_pins
check_grid
estimate_parasitics -placement

# REPORTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt_counts {LVT 0 RVT 0 SLVT 0}
set cell_count 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cell_count
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
  dict incr vt_counts [dict get {L LVT R RVT SL SLVT} $tag]
}
set slvt_share [expr {100.0 * [dict get $vt_counts SLVT] / $cell_count}]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/5_place_hold.rpt
set handle [open $report_dir/5_place_summary.rpt w]
puts $handle "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $handle "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $handle "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks)"
puts $handle "cells $cell_count (LVT [dict get $vt_counts LVT], RVT [dict get $vt_counts RVT], SLVT [dict get $vt_counts SLVT], SLVT share [format %.1f $slvt_share]%)"
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $handle "utilization [format %.1f [expr {100.0 * $used_area / $core_area}]]% ([format %.0f $used_area] of [format %.0f $core_area] um2, cells, taps and SRAMs over the core)"
close $handle

write_db $build_dir/5_place.odb
