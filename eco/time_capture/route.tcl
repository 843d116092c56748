source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/eco/time_capture/common.tcl
if {[info exists ::env(REROUTE_SCRIPT)]} {
  source $::env(REROUTE_SCRIPT)
} else {
  source $::env(ROOT)/eco/time_capture/reroute.tcl
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

read_corner_views
read_db $out_dir/$::env(ROUTE_INPUT).odb
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
set block [ord::get_db_block]

# CHANGED CELLS
# The stage's own list: every cell that the released database does not hold, and every cell whose pins moved
# to another net, read from the stage's cell report.
set changed {}
set handle [open $report_dir/$::env(ROUTE_INPUT)_cells.txt]
while {[gets $handle name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route: $name of the cell list is not in the database"
  }
  dict set changed $name $inst
}
close $handle
puts "route: [dict size $changed] changed cells"

capture_reroute $changed $report_dir/$::env(ROUTE_OUTPUT)
check_routed

write_db $out_dir/$::env(ROUTE_OUTPUT).odb
