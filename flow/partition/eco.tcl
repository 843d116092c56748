source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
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

# REPAIR ON EXTRACTED PARASITICS
set block [ord::get_db_block]
set before [eco_snapshot]
eco_repair

# RAIL ENDS
# Beside an SRAM's halo the M1 and M2 rails end, and the stretch between the macro and the first M5 strap is fed
# from that strap alone. A clock buffer near such an end put the partition's static drop over its 0.5% share, so
# each clock buffer in the far half of such a stretch is moved along its row to the strap.
set dbu [$block getDbUnitsPerMicron]
set strap_centers {}
set m5_pitch [dict get $m5_strap pitch]
set m5_pair_center [expr {[dict get $m5_strap offset] + [dict get $m5_strap width] + [dict get $m5_strap spacing] / 2.0}]
set core [$block getCoreArea]
for {set x $m5_pair_center} {$x * $dbu < [$core xMax]} {set x [expr {$x + $m5_pitch}]} {
  lappend strap_centers [expr {round($x * $dbu)}]
}
set macro_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_edges [list [expr {[$box xMin] - round(1.08 * $dbu)}] [expr {[$box xMax] + round(1.08 * $dbu)}] \
    [$box yMin] [$box yMax]]
}
set moved {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach edge $macro_edges {
    lassign $edge halo_left halo_right bottom top
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    foreach side {left right} end [list $halo_left $halo_right] {
      set distance [expr {$side eq "left" ? $end - $center : $center - $end}]
      if {$distance < 0 || $distance > round(5.4 * $dbu)} continue
      set strap ""
      foreach candidate $strap_centers {
        if {$side eq "left" && $candidate < $end && ($strap eq "" || $candidate > $strap)} { set strap $candidate }
        if {$side eq "right" && $candidate > $end && ($strap eq "" || $candidate < $strap)} { set strap $candidate }
      }
      if {$strap eq "" || ($side eq "left" ? $center < $strap : $center > $strap)} continue
      if {abs($center - $strap) < abs($end - $strap) / 2} continue
      set from [$box xMin]
      set site [[lindex [$block getRows] 0] getSite]
      set step [$site getWidth]
      set x [expr {(($strap - [$box getDX] / 2 - [$core xMin]) / $step) * $step + [$core xMin]}]
      $inst setLocation $x [$box yMin]
      dict set moved [$inst getName] $inst
      puts [format "rail end: %s moved from x %.3f to %.3f" [$inst getName] [expr {double($from) / $dbu}] \
        [expr {double($x) / $dbu}]]
    }
  }
}
puts "rail end: [dict size $moved] clock buffers moved"

set changed [eco_legalize $before $moved]

# With nothing changed, the routed database is passed on as it stands.
if {[dict size $changed] > 0} {
  eco_reroute $changed $report_dir/5_5_eco_congestion.rpt $report_dir/5_5_eco_drc.rpt
  check_supply_pins
}
estimate_parasitics -global_routing
write_stage_summary 5_5_eco $report_dir
write_db $build_dir/5_5_eco.odb
