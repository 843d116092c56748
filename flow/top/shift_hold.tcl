source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# The stage is run twice: on the clock-tree database with placement parasitics, ahead of global routing, and on
# the routed database with its extracted parasitics, ahead of the ECO.
set stage [expr {[info exists ::env(SHIFT_HOLD_STAGE)] ? $::env(SHIFT_HOLD_STAGE) : "5_2_route"}]
set output [expr {[info exists ::env(SHIFT_HOLD_OUT)] ? $::env(SHIFT_HOLD_OUT) : "5_3_shift_hold"}]
set margin [expr {[info exists ::env(SHIFT_HOLD_MARGIN)] ? $::env(SHIFT_HOLD_MARGIN) : 5.0}]

read_corner_views
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_shift.sdc
source $platform_dir/setRC.tcl
if {[file exists $out_dir/$stage.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$stage.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SHIFT HOLD ENDPOINTS
# The ECO session repairs in the func mode, where the reset inputs have no hold check. In shift the tester drives
# them in step with the clock, so the endpoints that shift leaves under the margin are written for that session.
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
set handle [open $report_dir/$output.txt w]
dict for {pin slack} $worst {
  puts $handle [format "%s %.1f" $pin $slack]
}
close $handle
puts "shift hold: [dict size $worst] endpoints under $margin ps"
