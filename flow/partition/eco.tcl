source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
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

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR ON EXTRACTED PARASITICS
# Only what fails is repaired here, with 2 ps of hold margin, because every changed net costs another detailed route.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_setup 0
repair_timing -hold -hold_margin 2
global_connect

# Hold endpoints that repair leaves get a delay buffer in front of the endpoint pin.
set hold_index 0
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[catch {get_pins [get_full_name $pin]}]} continue
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
    -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
  incr hold_index
}
puts "hold buffers inserted by hand: $hold_index"

# LEGALIZATION
# Only new, resized and inserted cells may move, so the untouched wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name $inst
  }
}
check_placement -verbose
puts "ECO cells: [dict size $changed] new, resized or moved"

# REROUTE OF THE TOUCHED NETS
# With nothing changed, the routed database is passed on as it stands.
if {[dict size $changed] == 0} {
  write_stage_summary 5_5_eco $report_dir
  write_db $build_dir/5_5_eco.odb
  exit
}
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/5_5_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_5_eco_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"
check_supply_pins

estimate_parasitics -global_routing
write_stage_summary 5_5_eco $report_dir
write_db $build_dir/5_5_eco.odb
