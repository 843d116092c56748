source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/4_1_scan.odb
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The trunk and branches run on M4 to
# M7, which is nearer M5's 19.
set_wire_rc -clock -layer M5

# REPAIR BUFFERS ON THE CLOCK NETS
# Long-wire repair before the tree may have buffered the clock nets. Those buffers are
# taken out, so that the tree starts at the ports.
set clock_ports {core_clk apb_clk}
set stale {}
foreach port $clock_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend stale [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}
puts "clock: [llength $stale] repair buffers taken off the clock nets"

# PARTITION CLOCK PINS OFF
# The tree builder would put the partitions on a macro tree with the clock gates. Their
# clock pins are taken off here and get a trunk of their own below.
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/core_clk is not on core_clk"
    }
    $iterm disconnect
    lappend partitions $inst
  }
}

# SPINE TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
set spine_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_loads $iterm
  }
}

# PARTITION TRUNK
# A trunk runs up the spine's centre from the clock pin to mid-height, and splits there
# into a symmetric tree: one branch to the north pair of rows, one to the south pair, and
# from each a branch to both rows. Every row's buffer drives one buffer halfway to each of
# its two partitions' clock pins on the spine edges, so all eight pins see the same buffers
# and wire lengths.
# The trunk's wire delay hardly changes from SS to FF, where the spine tree's buffers speed
# up, so the balance made at SS left the partitions' registers 18.4 ps late at FF with
# stages 60 um apart and no side buffers (run 43, first clock tree). Stages are 30 um apart
# and each row has a buffer on each side, so that buffers carry most of the trunk's delay.
set trunk_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set master_of [dict create trunk [[ord::get_db] findMaster $trunk_buffer] branch [[ord::get_db] findMaster $branch_buffer]]
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set row_y {}
foreach inst $partitions {
  set box [$inst getBBox]
  regexp {_(w|e)(\d)$} [$inst getName] -> side row
  dict set row_y $row [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$side eq "w"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set centre_x [expr {($spine_left + $spine_right) / 2}]

proc clock_buffer {name kind x y input} {
  global block master_of
  set inst [odb::dbInst_create $block [dict get $master_of $kind] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

set middle_y [expr {([dict get $row_y 0] + [dict get $row_y 1] + [dict get $row_y 2] + [dict get $row_y 3]) / 4}]
set net [clock_buffer partition_clock_root trunk $centre_x [expr {2 * $dbu}] $clock_net]
set step [expr {30.0 * $dbu}]
set stages [expr {int(ceil($middle_y / $step)) - 1}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [clock_buffer partition_clock_trunk_$stage trunk $centre_x [expr {$middle_y * $stage / ($stages + 1)}] $net]
}
set middle_net [clock_buffer partition_clock_middle trunk $centre_x $middle_y $net]
foreach half {north south} rows {{0 1} {2 3}} {
  lassign $rows first second
  set half_y [expr {([dict get $row_y $first] + [dict get $row_y $second]) / 2}]
  set half_net [clock_buffer partition_clock_$half branch $centre_x $half_y $middle_net]
  foreach row $rows {
    set row_net [clock_buffer partition_clock_row$row branch $centre_x [dict get $row_y $row] $half_net]
    foreach side {w e} edge [list $spine_left $spine_right] {
      set side_net [clock_buffer partition_clock_row${row}_$side branch [expr {($centre_x + $edge) / 2}] \
        [dict get $row_y $row] $row_net]
      [[$block findInst u_partition_$side$row] findITerm core_clk] connect $side_net
    }
  }
}

# The row nets ran 60 um each way along the spine's busiest rows (now two nets of 30 um), where neighbours'
# coupling took the north row's pins to 101 ps of slew against 60 to 75 ps on the others (run 34), and its
# partitions' registers 8 ps late.
# Every net of the partition trunk is routed at double spacing. The width stays the layer's default: double
# width is in none of the M2 to M7 width tables, and its via landings on M5 broke the layer's rectangle-only rule
# in nine places that the router could not clear in 40 passes (run 41).
create_ndr -name partition_clock -spacing {*2}
foreach inst [$block getInsts] {
  if {![string match partition_clock_* [$inst getName]]} continue
  assign_ndr -ndr partition_clock -net [[[$inst findITerm Y] getNet] getName]
}
detailed_placement
estimate_parasitics -placement

# BALANCE
# The partitions' registers see their pin's arrival plus their own insertion delay, the
# middle of the clock tree path arcs in their Liberty. The spine tree is delayed by a
# chain of buffers at its root until its mean arrival at SS meets that sum, within half
# a buffer. Should the spine tree be the later one, the trunk is delayed instead.
proc mean_partition_arrival {corner} {
  global partitions
  sta::worst_slack_cmd max
  set sum 0.0
  foreach inst $partitions {
    set vertex [lindex [[get_pins [$inst getName]/core_clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]}]
  }
  expr {$sum / [llength $partitions] * 1e12}
}

proc mean_spine_arrival {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  expr {[dict get $means $corner] * 1e12}
}

proc balance_offset {corner} {
  set spine [mean_spine_arrival $corner]
  expr {[mean_partition_arrival $corner] + [partition_insertion_delay $corner] - $spine}
}

set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
set delay_buffer BUFx4_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $delay_buffer]
set root_location [[$block findInst partition_clock_root] getLocation]
set delays 0

# Puts one more buffer ahead of the earlier side's root loads.
proc add_balance_buffer {early} {
  global block delay_master root_location spine_loads delays
  incr delays
  set delay [odb::dbInst_create $block $delay_master clock_balance_$delays]
  set output [odb::dbNet_create $block clock_balance_${delays}_clock]
  $output setSigType CLOCK
  $delay setLocation {*}$root_location
  $delay setPlacementStatus PLACED
  if {$early eq "spine"} {
    set loads $spine_loads
  } else {
    set loads [list [[$block findInst partition_clock_root] findITerm A]]
  }
  [$delay findITerm A] connect [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$delay findITerm Y] connect $output
}

# One buffer first, to measure its delay, then the rest in one step.
puts "clock: balancing from [clock format [clock seconds] -format %T]"
set offset [balance_offset slow]
puts "clock: partitions [format %+.1f $offset] ps against the spine at SS before balancing"
if {abs($offset) > 6.0} {
  set early [expr {$offset > 0 ? "spine" : "partitions"}]
  add_balance_buffer $early
  estimate_parasitics -placement
  set step [expr {abs($offset) - abs([balance_offset slow])}]
  if {$step < 3.0} {
    error "clock: a balance buffer moved the offset by [format %.1f $step] ps"
  }
  set more [expr {int(round(abs($offset) / $step)) - 1}]
  puts "clock: a balance buffer moves [format %.1f $step] ps, $more more to go"
  for {set count 0} {$count < $more} {incr count} {
    add_balance_buffer $early
  }
}
detailed_placement
estimate_parasitics -placement
set handle [open $report_dir/4_2_cts_balance.rpt w]
foreach corner {slow fast} {
  puts $handle [format "%s: partition pins %.1f ps, insertion delay %.1f ps, spine registers %.1f ps, offset %+.1f ps" $corner \
    [mean_partition_arrival $corner] [partition_insertion_delay $corner] [mean_spine_arrival $corner] [balance_offset $corner]]
}
puts $handle "$delays balance buffers ($delay_buffer)"
close $handle
puts [exec cat $report_dir/4_2_cts_balance.rpt]

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which is known only now.
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
estimate_parasitics -placement
write_stage_summary 4_2_cts_built $report_dir

# TIMING REPAIR
# Setup is repaired at SS and hold at FF. Hold keeps 5 ps in hand for the difference
# between this estimate and the extracted wires. The partitions' outputs reach the tap
# stations through little more than a wire, so hold takes more buffers than the
# resizer's default share allows.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
global_connect

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

write_stage_summary 4_2_cts $report_dir
report_partition_clocks $report_dir/4_2_cts_partition_clocks.rpt
write_db $out_dir/4_2_cts.odb
