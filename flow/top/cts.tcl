source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
source $::env(ROOT)/flow/top/balance.tcl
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
# A chain of balance buffers at the root delays the earlier side, spine tree or partition trunk, one buffer at a
# time, until the spine's register mean against the partitions' lies in the window of flow/top/balance.tcl. A step
# that crosses the window is trimmed by the last buffer's size (balance_search). Each step is legalized and
# measured on the placement estimate at both corners, and its offsets corrected to what the extraction gives.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls

proc measure_tree_step {label} {
  global balance_correction
  detailed_placement
  estimate_parasitics -placement
  set balance [clock_balance]
  set offsets {}
  dict for {corner figures} $balance {
    dict set offsets $corner [expr {[dict get $figures offset] + [dict get $balance_correction $corner]}]
  }
  record_balance_step $label $balance $offsets
}

puts "clock: balancing from [clock format [clock seconds] -format %T]"
set spare [balance_search measure_tree_step BUFx4_ASAP7_75t_L]
set place [expr {$spare >= 0 ? "inside" : "outside"}]
write_balance_report $report_dir/4_2_cts_balance.rpt "Placement estimate, offsets corrected by {$balance_correction} ps\
  to the extraction. Kept: [balance_chain_text] on the [balance_side] side, spare [format %.1f $spare] ps, $place\
  the window."
puts "clock: balanced at [clock format [clock seconds] -format %T]"
puts [exec cat $report_dir/4_2_cts_balance.rpt]

# CLOCK PIN NETS
# The nets from the clock pins to their root buffers, the balance chain's included, are routed at the trunk's
# double spacing, so that a neighbour's coupling cannot move every register of a clock at once.
foreach port $clock_ports {
  assign_ndr -ndr partition_clock -net [[[$block findBTerm $port] getNet] getName]
}
foreach inst [balance_chain] {
  assign_ndr -ndr partition_clock -net [[[$inst findITerm Y] getNet] getName]
}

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
