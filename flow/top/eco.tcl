source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
write_stage_summary 5_3_eco_before $report_dir

# REPAIR ON EXTRACTED PARASITICS
set before [eco_snapshot]
eco_repair

# SHIFT HOLD
# Each endpoint that the shift session found short of hold gets delay buffers in front of it, one for every 10 ps
# it lacks up to 5 ps of margin. A buffer adds 12 to 15 ps at the fast corner.
set shift_index 0
set handle [open $report_dir/5_3_shift_hold.txt]
while {[gets $handle line] >= 0} {
  lassign $line pin slack
  set count [expr {int(ceil((5.0 - $slack) / 10.0))}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set net [get_nets -of_objects [get_pins $pin]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $pin] \
      -buffer_name eco_shift_hold_$shift_index -net_name eco_shift_hold_net_$shift_index
    incr shift_index
  }
}
close $handle
puts "shift hold buffers: $shift_index"
set changed [eco_legalize $before {}]

# With nothing changed, the routed database is passed on as it stands.
if {[dict size $changed] > 0} {
  eco_reroute $changed $report_dir/5_3_eco_congestion.rpt $report_dir/5_3_eco_drc.rpt
  check_supply_pins
}
estimate_parasitics -global_routing
write_stage_summary 5_3_eco $report_dir
write_db $out_dir/5_3_eco.odb
