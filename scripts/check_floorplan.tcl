source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/partition_outline.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE AND UTILIZATION
# The outline comes from 53% at synthesis. Scan flops and timing repair add up to 7 points by placement.
set width [microns [$die dx]]
set height [microns [$die dy]]
result outline [expr {abs($width - $partition_width) < 0.001 && abs($height - $partition_height) < 0.001}] \
  "[format %.3f $width] x [format %.3f $height] um against [format %.3f $partition_width] x [format %.3f $partition_height]"
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {$utilization >= 50.0 && $utilization <= 60.0}] "[format %.1f $utilization]%, expected 50 to 60%"

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set srams $lane $inst
  }
}
result sram_count [expr {[lsort -integer [dict keys $srams]] eq {0 1 2 3}}] "lanes [lsort -integer [dict keys $srams]]"

set gap_centers {}
dict for {lane inst} $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  result sram_orient_$lane [expr {$orient eq $wanted}] "$orient, expected $wanted"
  if {$lane < 2} {
    set distance [microns [expr {[$die yMax] - [$box yMax]}]]
    set edge north
  } else {
    set distance [microns [expr {[$box yMin] - [$die yMin]}]]
    set edge south
  }
  result sram_edge_$lane [expr {$distance <= 0.3}] "[format %.3f $distance] um from the $edge edge"
}
foreach {left right} {0 1 2 3} {
  if {![dict exists $srams $left] || ![dict exists $srams $right]} continue
  set left_box [[dict get $srams $left] getBBox]
  set right_box [[dict get $srams $right] getBBox]
  set gap [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
  set center [microns [expr {([$right_box xMin] + [$left_box xMax]) / 2}]]
  result sram_gap_$left$right [expr {$gap >= 16.0 && $gap <= 20.0}] "pins [format %.2f $gap] um apart, expected 16 to 20"
  result sram_middle_$left$right [expr {abs($center - $width / 2.0) <= 2.0}] \
    "gap centre at [format %.2f $center] um, partition centre [format %.2f [expr {$width / 2.0}]]"
}

# KEEP-OUTS
# No row may come within the halo of an SRAM: 1.08 um beside it and 0.54 um above and below.
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intrusions 0
dict for {lane inst} $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr intrusions
    }
  }
}
result halo [expr {$intrusions == 0 && [dict size $srams] > 0}] "$intrusions rows inside an SRAM halo"

# PINS
set wrong_side {}
set wrong_layer {}
set lane_tops {}
set clock_y ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[[$box getTechLayer] getName] ne $pin_layer} { lappend wrong_layer $name }
  set side [expr {[string match lane_* $name] ? [$die xMin] : [$die xMax]}]
  if {[$box xMin] != $side && [$box xMax] != $side} { lappend wrong_side $name }
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^lane_rx_valid\[(\d+)\]$} $name -> lane]} { dict set lane_tops $lane $y }
  if {$name eq "core_clk"} { set clock_y $y }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "lane group west, the rest east; misplaced: [lrange $wrong_side 0 4]"
result pin_layer [expr {[llength $wrong_layer] == 0}] "signal pins on $pin_layer; others: [lrange $wrong_layer 0 4]"
set ordered [expr {[dict size $lane_tops] > 0}]
for {set lane 1} {$lane < [dict size $lane_tops]} {incr lane} {
  if {[dict get $lane_tops $lane] >= [dict get $lane_tops [expr {$lane - 1}]]} { set ordered 0 }
}
result pin_lane_order $ordered "lane pins run from lane 0 at the north to lane [expr {[dict size $lane_tops] - 1}] at the south"
result pin_clock [expr {$clock_y ne "" && abs($clock_y - $height / 2.0) <= 1.0}] "core_clk at $clock_y um, mid-height [expr {$height / 2.0}]"

# RESERVED M6 BANDS
set m6 [$tech findLayer M6]
set total_tracks [expr {int(floor(($height - $m6_track_offset) / $m6_pitch)) + 1}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
  lappend bands [list [$box yMin] [$box yMax]]
}
set reserved 0
for {set track 0} {$track < $total_tracks} {incr track} {
  set y [expr {round(($m6_track_offset + $track * $m6_pitch) * $dbu)}]
  foreach band $bands {
    if {$y > [lindex $band 0] && $y < [lindex $band 1]} { incr reserved; break }
  }
}
result m6_bands [expr {3 * $reserved >= $total_tracks}] "$reserved of $total_tracks M6 tracks in [llength $bands] full-width bands"
set crossings 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$wire yMin] < [lindex $band 1] && [lindex $band 0] < [$wire yMax]} { incr crossings }
      }
    }
  }
}
result m6_band_supply [expr {$crossings == 0}] "$crossings supply shapes on M6 inside the bands"

# ROUTING LAYERS
set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
  }
}
result route_layers [expr {$min_route_layer eq "M2" && $max_route_layer eq "M6" && $high_shapes == 0}] \
  "signal layers $min_route_layer to $max_route_layer, $high_shapes supply shapes above $max_route_layer"

# SCAN
# Scan enable reaches the SE pins through the port buffer and its repair tree, so each SE net is followed back
# through buffers to the port.
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set plain 0
set scan 0
set free_enable 0
set enable_nets {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { incr plain }
  if {[string match SDF* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} { dict set enable_nets $net [from_port $net scan_en] }
    if {![dict get $enable_nets $net]} { incr free_enable }
  }
}
result scan_flops [expr {$plain == 0 && $scan > 0 && $free_enable == 0}] \
  "$scan scan flops, $plain plain flops, $free_enable scan enables off scan_en"

# The chains are stitched after placement, so an earlier database has none to check.
set first_input [[$block findBTerm "scan_in\[0\]"] getNet]
if {$first_input eq "NULL" || [llength [$first_input getITerms]] == 0} {
  puts "SKIP  scan_chains      the chains are stitched after placement, so the eight chains are not checked here"
} else {
  source $::env(ROOT)/flow/common/scan_stitch.tcl
  set scan_inputs {}
  set scan_outputs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set chain_file [file join [file dirname $::env(FLOORPLAN_DB)] check_scan_chains.txt]
  if {[catch {report_scan_chains $scan_inputs $scan_outputs $chain_file} traced]} {
    result scan_chains 0 $traced
  } else {
    set lengths {}
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^(\d+)\s+\d+\s} $line -> chain]} { dict incr lengths $chain }
    }
    close $handle
    set sizes [lsort -integer [dict values $lengths]]
    set balanced [expr {[llength $sizes] == 8 && [lindex $sizes end] - [lindex $sizes 0] <= 1}]
    result scan_chains [expr {$balanced && $traced == $scan}] \
      "[dict size $lengths] chains of [lindex $sizes 0] to [lindex $sizes end] flops, $traced of $scan scan flops on them"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
