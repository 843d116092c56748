source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/eco/time_capture/common.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

read_corner_views
read_db $out_dir/7_1_splice.odb
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  }
}
puts "place: [llength $new_cells] new cells"

# START POSITIONS
for {set round 0} {$round < 4} {incr round} {
  set starts {}
  foreach inst $new_cells {
    set mean [pin_mean $inst]
    if {$mean ne ""} {
      dict set starts [$inst getName] [list $inst $mean]
    }
  }
  dict for {name entry} $starts {
    lassign $entry inst mean
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "place: [$inst getName] connects to no placed cell"
  }
}

# FILLERS OUT WHERE NEW CELLS GO
# The fillers in the box of the start positions, grown by 4 um, are taken out, so that detailed placement finds
# free sites.
set grow [expr {4 * $dbu}]
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set x0 [expr {min($x0, $x - $grow)}]
  set y0 [expr {min($y0, $y - $grow)}]
  set x1 [expr {max($x1, $x + $grow)}]
  set y1 [expr {max($y1, $y + $grow)}]
}
set removed [remove_fillers $x0 $y0 $x1 $y1]
puts [format "place: %d fillers taken out of the box (%.2f %.2f) to (%.2f %.2f) um" [llength $removed] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# DETAILED PLACEMENT
# Every released cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FILLERS TAKEN OUT
# They stay out through routing and repair, so that repair cells find sites too. The final stage puts back every
# one that no cell covers then (eco/time_capture/final.tcl).
set handle [open $report_dir/7_2_fillers_out.txt w]
foreach entry $removed {
  lassign $entry name master location orient
  puts $handle [list $name [$master getName] {*}$location $orient]
}
close $handle

# CLOCK
# Each new register joins the leaf clock net of the nearest time base register, at most six on a leaf, so that
# no leaf grows by more than half again. The leaf nets that take them are listed for the arrival shift report.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match "u_time_base.*" [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend leaf_flops $inst
}
set registers {}
foreach inst $new_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set taken {}
set clock_nets {}
foreach register $registers {
  lassign [centre $register] rx ry
  set best ""
  set best_distance 1e30
  foreach flop $leaf_flops {
    set net [[$flop findITerm CLK] getNet]
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 6} continue
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$register findITerm CLK] connect $best
  dict incr taken [$best getName]
  dict set clock_nets [$best getName] $best
}

# SCAN
# The new registers go into the core_clk chain at the time base register nearest to them: the chain's net into
# that register's scan input now enters the first new register, and the last new register drives the scan input.
set registers_x 0
set registers_y 0
foreach register $registers {
  lassign [centre $register] x y
  incr registers_x $x
  incr registers_y $y
}
set registers_x [expr {$registers_x / [llength $registers]}]
set registers_y [expr {$registers_y / [llength $registers]}]
set entry ""
set best_distance 1e30
foreach flop $leaf_flops {
  if {![string match SDF* [[$flop getMaster] getName]]} continue
  lassign [centre $flop] fx fy
  set distance [expr {abs($fx - $registers_x) + abs($fy - $registers_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set entry $flop
  }
}
set entry_input [$entry findITerm SI]
set chain_net [$entry_input getNet]
set scan_enable [[$entry findITerm SE] getNet]
$entry_input disconnect

# Nearest neighbour order from the chain's previous stage.
set previous [[$chain_net getFirstOutput] getInst]
lassign [centre $previous] px py
set left $registers
set order {}
while {[llength $left]} {
  set best_index 0
  set best_distance 1e30
  set index 0
  foreach register $left {
    lassign [centre $register] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  set register [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
  lappend order $register
  lassign [centre $register] px py
}
set net $chain_net
foreach register $order {
  [$register findITerm SI] connect $net
  [$register findITerm SE] connect $scan_enable
  set net [[$register findITerm QN] getNet]
}
$entry_input connect $net
puts "place: [llength $order] new registers in the chain ahead of [$entry getName]"

# REPORT
global_connect
check_placement -verbose
set handle [open $report_dir/7_2_place.txt w]
puts $handle "new cells [llength $new_cells]"
puts $handle "fillers taken out [llength $removed]"
puts $handle "clock nets [dict size $clock_nets]"
dict for {name net} $clock_nets {
  puts $handle "clock $name takes [dict get $taken $name]"
}
puts $handle "scan entry [$entry getName] after [[[$chain_net getFirstOutput] getInst] getName]"
foreach register $order {
  lassign [centre $register] x y
  puts $handle [format "scan %s %.2f %.2f" [$register getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $handle

# The route stage reroutes the nets of these cells: the new ones, and the register whose scan input moved.
set handle [open $report_dir/7_2_place_cells.txt w]
foreach inst [concat $new_cells [list $entry]] {
  puts $handle [$inst getName]
}
close $handle

write_db $out_dir/7_2_place.odb
