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
# from that strap alone. Clock buffers there put the partition's static drop over its 0.5% share, and moving them
# onto the strap only loaded the stretch's feed further. So every clock buffer in such a stretch is moved past the
# strap, to the nearest free sites of its row, where the rail is fed from two straps.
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

# Occupied stretches of each row, by the row's lower edge.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_at {intervals left right} {
  foreach interval $intervals {
    lassign $interval low high
    if {$left < $high && $low < $right} {
      return 0
    }
  }
  return 1
}

set step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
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
      if {$distance < 0 || $distance > round($m5_pitch * $dbu)} continue
      set strap ""
      foreach candidate $strap_centers {
        if {$side eq "left" && $candidate < $end && ($strap eq "" || $candidate > $strap)} { set strap $candidate }
        if {$side eq "right" && $candidate > $end && ($strap eq "" || $candidate < $strap)} { set strap $candidate }
      }
      if {$strap eq "" || ($side eq "left" ? $center < $strap : $center > $strap)} continue

      # Search away from the macro, from half a micron past the strap up to the next strap but one, in the
      # buffer's own row first and then in the rows nearest to it.
      set direction [expr {$side eq "left" ? -1 : 1}]
      set width [$box getDX]
      set own_row [$box yMin]
      set found ""
      foreach shift {0 1 -1 2 -2 3 -3} {
        set row [expr {$own_row + $shift * $row_height}]
        if {![dict exists $row_orient $row]} continue
        set intervals [lsearch -all -inline -not -exact [dict get $occupied $row] [list [$box xMin] [$box xMax]]]
        set start [expr {$strap + $direction * round(0.5 * $dbu) - ($direction < 0 ? $width : 0)}]
        set start [expr {(($start - [$core xMin]) / $step) * $step + [$core xMin]}]
        for {set offset 0} {$offset < round(2 * $m5_pitch * $dbu) - round(1.0 * $dbu)} {incr offset $step} {
          set left [expr {$start + $direction * $offset}]
          if {[free_at $intervals $left [expr {$left + $width}]]} {
            set found $left
            break
          }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} {
        puts "rail end: [$inst getName] has no free site past its strap"
        continue
      }
      set from [$box xMin]
      dict set occupied $own_row [lsearch -all -inline -not -exact [dict get $occupied $own_row] [list [$box xMin] [$box xMax]]]
      dict lappend occupied $row [list $found [expr {$found + $width}]]
      $inst setLocation $found $row
      $inst setOrient [dict get $row_orient $row]
      dict set moved [$inst getName] $inst
      puts [format "rail end: %s moved from x %.3f to %.3f" [$inst getName] [expr {double($from) / $dbu}] \
        [expr {double($found) / $dbu}]]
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
