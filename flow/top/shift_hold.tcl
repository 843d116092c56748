source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_shift.sdc
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# SHIFT HOLD ENDPOINTS
# The ECO session repairs in the func mode, where the reset inputs have no hold check. In shift the tester drives
# them in step with the clock, so the endpoints that shift leaves under 5 ps of hold are written for that session.
set margin 5.0
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set handle [open $report_dir/5_3_shift_hold.txt w]
dict for {pin slack} $worst {
  puts $handle [format "%s %.1f" $pin $slack]
}
close $handle
puts "shift hold: [dict size $worst] endpoints under $margin ps"
