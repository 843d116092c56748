source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
source $::env(ROOT)/flow/common/hold_buffers.tcl
source $::env(ROOT)/flow/top/port_budgets.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/4_2_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# PARTITION BLOCKAGES
# The abstract shows the partition's own wires exactly, with gaps between them. The top
# keeps out of the partition on M2 to M5, leaving 0.5 um at its edges for pin access, and
# on M6 outside the bands where the abstract has no shape across the whole width. Those
# bands are the ones the partition reserves, and the lane_phy nets take them between the
# spine and the die edge. M7 over the partitions is free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set edge [expr {round(0.5 * $dbu)}]
set m6 [$tech findLayer M6]
set blockages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
      [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]
    incr blockages
  }
  set spans {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      lappend spans [list [$obstruction yMin] [$obstruction yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m6} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  foreach span $merged {
    lassign $span low high
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + $low}] [$box xMax] [expr {[$box yMin] + $high}]
    incr blockages
  }
}
puts "global route: $blockages blockages over the partitions"

# PORT BUDGETS
# The figures of the partition's port budgets on the placement estimate, for the record; the delays and resizing
# that they call for are made on the global route's estimate below.
estimate_parasitics -placement
set budget_groups [port_budget_groups]
set budget_shift [signoff_reference_shift]
report_port_budgets [port_budget_figures $budget_groups {lane_*} $budget_shift] $report_dir/5_1_port_budgets_placed.rpt

# SHIFT HOLD
# The func repair below sees no hold check on the reset inputs, which the tester drives in step with the clock in
# shift. The shift session run just before this one lists the endpoints under 15 ps of hold on the clock-tree
# database, with placement parasitics; each gets its delay buffers here, before any wire is routed.
if {[insert_shift_hold_buffers $report_dir/5_1_shift_hold.txt 15.0 grt_shift_hold] > 0} {
  detailed_placement
  check_placement
}

# GLOBAL ROUTE
# Signals and clocks route on M2 to M7. The fabric bus takes most of the spine's vertical
# tracks below the north station, so M3 to M7 are derated by 10% only.
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
set_global_routing_layer_adjustment $min_route_layer 0.25
set_global_routing_layer_adjustment M3-M7 0.10
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary 5_1_global_route_first $report_dir

# REPAIR ON ROUTED PARASITICS
# The estimate from global routes reads slew low on long resistive wires: a 170 um M3 net driven by a BUFx3
# read 274 ps here and 485 ps extracted (run 34), with the same wire resistance per um. Such wires are split at
# 100 um, and slew and capacitance are repaired with 20% of margin.
set max_wire_length 100
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100

# Hold at FF read here against the extracted route of run 34, over 979 endpoints under 40 ps: the estimate was
# within 2.2 ps of it at the 90th percentile, but up to 28.6 ps optimistic on the scan inputs of the fabric bus
# taps, where all 21 extracted misses lay, at 3.8 to 17 ps here. Hold is repaired to 5 ps, and every scan input
# under 15 ps gets delay buffers to 15 ps; a scan input's path is timed only in shift, at 10 ns. A margin of
# 30 ps would have buffered 4,199 scan inputs. What the extracted route still misses is left to the ECO.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set scan_hold_margin 15.0
set handle [open $report_dir/5_1_scan_input_hold.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $scan_hold_margin -corner fast] {
  set endpoint [get_property $path endpoint]
  if {[catch {get_pins [get_full_name $endpoint]}] || [get_property $endpoint lib_pin_name] ne "SI"} continue
  puts $handle [format "%s %.1f" [get_full_name $endpoint] [get_property $path slack]]
}
close $handle
insert_shift_hold_buffers $report_dir/5_1_scan_input_hold.txt $scan_hold_margin grt_scan_hold

# PORT BUDGETS ON THE GLOBAL ROUTE
# Counted from sign-off's reference register, the lane inputs come before their budget's minimum at FF. Their early
# margin and that of the fabric outputs add up to a constant that the clock balance can't change (plan.rst, Clock
# balance), and the lane inputs' late margin at SS leaves room for about twice the delay they need at FF, so they
# take BUFx2 in LVT, whose delay grows least from FF to SS among the top's cells. Fabric outputs into tap stations
# clocked late need more hold than their budget allows, and have some 240 ps of late margin, so they take BUFx2 in
# RVT. Both aim at 6 ps inside the minimum and keep 6 ps (lane inputs 3 ps) under the maximum. Inputs from the spine's registers that
# come within 6 ps of their maximum have the weak buffers and inverters in front of them resized.
set budget_shift [signoff_reference_shift]
set figures [port_budget_figures $budget_groups {lane_*} $budget_shift]
report_port_budgets $figures $report_dir/5_1_port_budgets_repaired.rpt
close [open $report_dir/5_1_port_budget_delays.txt w]
port_budget_delays $figures {lane_*} 6.0 3.0 BUFx2_ASAP7_75t_L 13.0 30.0 grt_budget $report_dir/5_1_port_budget_delays.txt
port_budget_delays $figures {fabric_*} 6.0 6.0 BUFx2_ASAP7_75t_R 15.0 40.0 grt_budget $report_dir/5_1_port_budget_delays.txt
port_budget_late_repair $figures {core_reset time_* reg_*} 6.0
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

write_stage_summary 5_1_global_route $report_dir
report_port_budgets [port_budget_figures $budget_groups {lane_*} $budget_shift] $report_dir/5_1_port_budgets.rpt
set budget_buffers [get_cells -quiet grt_budget_*]
if {[llength $budget_buffers]} {
  unset_dont_touch $budget_buffers
}
write_db $out_dir/5_1_global_route.odb
