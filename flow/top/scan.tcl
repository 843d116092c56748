source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/scan_stitch.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/scan_chains.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_views slow
read_db $out_dir/3_place.odb
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE FLOPS BY CLOCK
set core_flops [scan_flops_of_clock core_clk]
set apb_flops [scan_flops_of_clock apb_clk]
puts "scan: [llength $core_flops] core_clk and [llength $apb_flops] apb_clk flops in the spine"

# Each synchronizer's second stage is held back here and threaded right behind its first.
set core_pairs [synchronizer_pairs $core_flops]
set apb_pairs [synchronizer_pairs $apb_flops]
set core_placed [lmap inst $core_flops {expr {$inst in [dict values $core_pairs] ? [continue] : $inst}}]
set apb_placed [lmap inst $apb_flops {expr {$inst in [dict values $apb_pairs] ? [continue] : $inst}}]

# CORE_CLK CHAINS
# Chains 0 to 7 run up the west column and 8 to 15 up the east column. Chain c takes chain
# c mod 8 of each partition in its column, from row 3 to row 0, and a share of the spine
# flops between them. The spine is cut into five bands at the partitions' mid-heights, and
# each band's flops go to the chains in location order, the west half of the band to the
# west chains. A chain thus starts at the south end, meets its partitions in turn, and
# ends among the north station's flops.
set partitions [lsort -command {apply {{a b} {expr {[center_y $b] - [center_y $a]}}}} [partition_instances]]
set cuts {}
foreach inst $partitions {
  if {[string match *_w? [$inst getName]]} {
    lappend cuts [center_y $inst]
  }
}
set cuts [lsort -integer $cuts]
set bands [lrepeat 5 {}]
foreach inst $core_placed {
  set band 0
  foreach cut $cuts {
    if {[center_y $inst] > $cut} {
      incr band
    }
  }
  lset bands $band [concat [lindex $bands $band] [list $inst]]
}

set chain_members [lrepeat 16 {}]
for {set band 0} {$band < 5} {incr band} {
  set by_x [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} [lindex $bands $band]]
  set half [expr {[llength $by_x] / 2}]
  foreach side_flops [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] side {0 1} {
    set ordered [scan_order_by_location $side_flops 2.16]
    foreach part [split_even $ordered 8] index {0 1 2 3 4 5 6 7} {
      set chain [expr {8 * $side + $index}]
      set members [concat [lindex $chain_members $chain] $part]
      if {$band < 4} {
        set row [expr {3 - $band}]
        lappend members "u_partition_[expr {$side ? "e" : "w"}]$row/scan_in\[$index\]"
      }
      lset chain_members $chain $members
    }
  }
}

set clock_net [[$block findBTerm core_clk] getNet]
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
  set members [keep_synchronizers_together [lindex $chain_members $chain] $core_pairs]
  thread_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $members $clock_net
}

# APB_CLK CHAIN
set members [keep_synchronizers_together [scan_order_by_location $apb_placed 2.16] $apb_pairs]
thread_chain 16 "scan_in\[16\]" "scan_out\[16\]" $members [[$block findBTerm apb_clk] getNet]

# The core chains end on a lockup latch, but this one ends on a flop, whose output would meet the port directly.
# The port gets a buffer like every other port.
set out_term [$block findBTerm "scan_out\[16\]"]
set chain_net [$out_term getNet]
set last_flop [[$chain_net getFirstOutput] getInst]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_16_buffer]
set port_net [odb::dbNet_create $block scan_out_16_port]
$out_term connect $port_net
[$port_buffer findITerm A] connect $chain_net
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation {*}[$last_flop getLocation]
$port_buffer setPlacementStatus PLACED

# ELECTRICAL REPAIR
# The scan enable and test mode are freed from case analysis, so that repair buffers them.
free_test_controls
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# CHAIN ORDER
set inputs [concat $core_inputs [list "scan_in\[16\]"]]
set outputs [concat $core_outputs [list "scan_out\[16\]"]]
lassign [report_top_scan_chains $inputs $outputs $report_dir/scan_chains.txt] spine_count partition_count
set spine_flops [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$spine_count != $spine_flops} {
  error "scan: the chains hold $spine_count of the spine's $spine_flops flops"
}
puts "scan: 17 chains hold all $spine_count spine flops and $partition_count partition flops"

write_db $out_dir/4_1_scan.odb
