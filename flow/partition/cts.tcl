source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/partition/corners.tcl
source $::env(ROOT)/flow/partition/reports.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $build_dir/5_1_scan.odb
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, which is nearer M5's 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops around them.
# Their clock pins are taken off here and hung on the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# SRAM CLOCK PINS ON
# Each SRAM gets a leaf buffer of its own, driven from the net above the leaf of its nearest ungated flop, so that it is
# clocked with the flops. Its two clock pins (50 fF) hung straight on a leaf net took that leaf's sinks to 91 ps of slew.
proc ungated {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc leaf_nets {} {
  set leaves {}
  set checked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $checked $net]} {
      dict set checked $net [ungated $net]
    }
    if {[dict get $checked $net]} {
      lappend leaves [list $inst $net]
    }
  }
  return $leaves
}
set leaves [leaf_nets]
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_pins {}
foreach iterm $sram_clocks {
  dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf flop net
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_net $net
    }
  }
  set leaf_buffer [[$best_net getFirstOutput] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]

  # The buffer goes 1.5 um into the gap beside the pin column, and legalization follows.
  set toward_gap [expr {2 * $x < [[$block getDieArea] xMax] ? 1 : -1}]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  $buffer setLocation [expr {$x + $toward_gap * round(1.5 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  puts "[$sram getName] clocked by [$buffer getName] from [$parent_net getName], beside the leaf [$best_net getName]"
  incr index
}
global_connect

# LEAVES ACROSS AN SRAM
# The tree builder clusters sinks without regard to the SRAMs, so a gated lane clock whose registers sit on both
# sides of its SRAM (the read data registers beside the macro's pins, the rest beyond it) got one leaf across the
# macro, with its buffer legalized to one side, and 77 ps of slew at TT. Sinks that a straight line joins without
# crossing an SRAM form one group. The largest group keeps the leaf buffer, moved to its centre, and each other
# group gets a copy of the buffer at its own centre, fed from the same net.
proc crosses_box {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  # The SRAM's own clock pins lie on its edge, and never count as across it.
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    if {$x >= $left - 100 && $x <= $right + 100 && $y >= $bottom - 100 && $y <= $top + 100} { return 0 }
  }
  set low 0.0
  set high 1.0
  foreach {start delta min max} [list $x0 [expr {$x1 - $x0}] $left $right $y0 [expr {$y1 - $y0}] $bottom $top] {
    if {$delta == 0} {
      if {$start <= $min || $start >= $max} { return 0 }
      continue
    }
    set enter [expr {double($min - $start) / $delta}]
    set leave [expr {double($max - $start) / $delta}]
    if {$enter > $leave} { lassign [list $enter $leave] leave enter }
    set low [expr {max($low, $enter)}]
    set high [expr {min($high, $leave)}]
    if {$low >= $high} { return 0 }
  }
  return 1
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set trunk 1 }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set count [llength $sinks]
  if {$trunk || $count < 2} continue

  # Groups by union of sink pairs joined in the clear.
  set group {}
  for {set i 0} {$i < $count} {incr i} { lappend group $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sinks $i] - xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $sinks $j] - xj yj
      set blocked 0
      foreach box $macro_boxes {
        if {[crosses_box $xi $yi $xj $yj $box]} { set blocked 1; break }
      }
      if {$blocked} continue
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} continue
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $group $k] == $from} { lset group $k $to }
      }
    }
  }
  set members {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend members [lindex $group $i] [lindex $sinks $i]
  }
  if {[dict size $members] < 2} continue
  set ordered [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict values $members]]

  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set part 0
  foreach members $ordered {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign $sink - x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$part == 0} {
      $leaf_buffer setLocation $x $y
    } else {
      set name "[$leaf_buffer getName]_split_$part"
      set buffer [odb::dbInst_create $block $master $name]
      set split_net [odb::dbNet_create $block "[$net getName]_split_$part"]
      $split_net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent_net
      [$buffer findITerm Y] connect $split_net
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      puts "[$net getName]: [llength $members] sinks across an SRAM moved to $name"
      incr split_count
    }
    incr part
  }
}
puts "leaf buffers added for sinks across an SRAM: $split_count"
global_connect
estimate_parasitics -placement
repair_clock_nets

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
free_test_controls
estimate_parasitics -placement
write_stage_summary 5_2_cts_built $report_dir

# LEGALIZATION OF THE TREE
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired to 10 ps, because flat timing at the top reads hold inside the partition 4 to 6 ps worse.
repair_setup 0
repair_timing -hold -hold_margin 10
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
estimate_parasitics -placement

# REPORTS
write_stage_summary 5_2_cts $report_dir

write_db $build_dir/5_2_cts.odb
