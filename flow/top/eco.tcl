source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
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

# The partition's repair_setup (corners.tcl) has no twin at the top, where SLVT stays barred.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
}

# HOLD BY THRESHOLD VOLTAGE, THEN REPAIR ON EXTRACTED PARASITICS
# Swapped registers keep their footprint and wires, so the snapshot is taken after the swap; only what the repair
# and the shift-hold buffers change is legalized and routed again. With TOP_ECO_REROUTE=0 the stage keeps to the
# swaps, which need no new wire, and lists the hold endpoints still under their margins instead of mending them.
eco_hold_vt_swap 2.0 50.0
if {![info exists ::env(TOP_ECO_REROUTE)] || $::env(TOP_ECO_REROUTE)} {
  set before [eco_snapshot]
  eco_repair

  # SHIFT HOLD
  # The endpoints that the shift session found under 5 ps of hold get delay buffers in front of them.
  insert_shift_hold_buffers $report_dir/5_3_shift_hold.txt 5.0 eco_shift_hold
  set changed [eco_legalize $before {}]

  # With nothing changed, the routed database is passed on as it stands.
  if {[dict size $changed] > 0} {
    eco_reroute $changed $report_dir/5_3_eco_congestion.rpt $report_dir/5_3_eco_drc.rpt
    check_supply_pins
  }
} else {
  set handle [open $report_dir/5_3_eco_left.txt w]
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    puts $handle [format "func %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
  file copy -force $report_dir/5_3_shift_hold.txt $report_dir/5_3_eco_left_shift.txt
  puts "ECO without reroute: hold endpoints left in 5_3_eco_left.txt and 5_3_eco_left_shift.txt"
}
estimate_parasitics -global_routing
write_stage_summary 5_3_eco $report_dir
write_db $out_dir/5_3_eco.odb
