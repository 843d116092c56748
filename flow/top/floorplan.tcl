source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(PARTITION_OUTLINE)
set out_dir $::env(OUT_DIR)

# READ
read_views slow
read_verilog $out_dir/1_synth.v
link_design kearsarge_ccb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition_master [[$block findInst u_partition_w0] getMaster]
if {abs([$partition_master getWidth] - round($partition_width * $dbu)) > 0 || abs([$partition_master getHeight] - round($partition_height * $dbu)) > 0} {
  error "ccb_partition abstract is not the size of the partition outline"
}

# DIE
# Partition corners are snapped to 0.432 um across (site 0.054, M1, M3 and M5 pitches)
# and 0.192 um up (M4 and M6 pitches), so every copy meets the top's tracks.
# The spine width is set by the fabric pins and the bus climbing to them. 2,208 pins on
# M3, M5 and M7 at two tracks need 2208 / (1/0.072 + 1/0.096 + 1/0.128) = 69 um of edge,
# and above row 0 the bus takes 1,656 of the spine's vertical tracks. At 120 um both stay
# under a third of M3, M5 and M7, and the die width is a whole number of sites.
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set grid_x 0.432
set grid_y 0.192
set edge_strip [snap_up 5.0 $grid_x]
set channel [snap_up 5.0 $grid_y]
set spine_width [snap_up 120.0 $grid_x]
set column_width [snap_up $partition_width $grid_x]
set row_pitch [expr {[snap_up $partition_height $grid_y] + $channel}]

set die_width [expr {2 * ($edge_strip + $column_width) + $spine_width}]
set die_height [expr {4 * $row_pitch + $channel}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Row 0 is the north row. The east column is mirrored about the spine, so its lane pins
# face the east die edge and its fabric pins face the spine.
set west_x $edge_strip
set east_x [expr {$edge_strip + $column_width + $spine_width}]
for {set row 0} {$row < 4} {incr row} {
  set row_y [expr {$die_height - ($row + 1) * $row_pitch}]
  place_macro -macro_name u_partition_w$row -location "$west_x $row_y" -orientation R0
  place_macro -macro_name u_partition_e$row -location "$east_x $row_y" -orientation MY
}

# Column edges as placed, after place_macro has put each copy on track.
set west_right 0
set east_left $die_width
set west_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *_w? [$inst getName]]} {
    set west_right [expr {max($west_right, [$box xMax] / double($dbu))}]
    lappend west_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } else {
    set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
  }
}
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, spine from [format %.3f $west_right] to [format %.3f $east_left] um"

# CHANNELS AND END BANDS
# The channels between rows, and the bands north of row 0 and south of row 3, hold no
# top cells, only routes and supply straps. Their rows are cut back to the spine.
set gaps {}
set gap_top $die_height
foreach span [lsort -real -decreasing -index 0 $west_boxes] {
  lassign $span bottom top
  lappend gaps [list $top $gap_top]
  set gap_top $bottom
}
lappend gaps [list 0 $gap_top]

set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set spine_first [expr {int(ceil($west_right * $dbu / $site_dbu))}]
set spine_sites [expr {int(floor($east_left * $dbu / $site_dbu)) - $spine_first}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach gap $gaps {
    if {$middle > [lindex $gap 0] && $middle < [lindex $gap 1]} {
      set name [$row getName]
      set y [$box yMin]
      set orient [$row getOrient]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site [expr {$spine_first * $site_dbu}] $y $orient HORIZONTAL $spine_sites $site_dbu
      break
    }
  }
}

# LANE PINS
# Each lane port is on the die edge level with the partition pin that it feeds, on the
# same layer, so its wire through the edge strip is straight and holds only the port buffer.
proc pin_center_y {iterm} {
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0}
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {_(w|e)([0-9])$} [$inst getName] -> side row
  set first_lane [expr {($side eq "w" ? 0 : 16) + 4 * $row}]
  set edge_x [expr {$side eq "w" ? 0 : $die_width}]
  set inward [expr {$side eq "w" ? 1 : -1}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![regexp {^(lane_rx_block|lane_rx_valid|lane_slip)\[([0-9]+)\]$} [$mterm getName] -> bus bit]} continue
    set lane_width [expr {$bus eq "lane_rx_block" ? 66 : 1}]
    set port_bit [expr {$lane_width * $first_lane + $bit}]
    set layer [[[lindex [$mterm getMPins] 0] getGeometry] getTechLayer]
    set y [expr {[pin_center_y $iterm] / double($dbu)}]
    place_pin -pin_name "$bus\[$port_bit\]" -layer [$layer getName] -location "[expr {$edge_x + $inward * 0.036}] $y" -pin_size {0.072 0.024} -force_to_die_boundary
  }
}

# PHY CONTROL PINS
# lane_phy_ready and lane_phy_enable run between the spine and the die edge over the
# partition, on the M6 tracks that the partition leaves free, outside the abstract's M6
# obstructions and supply pins. Their pins are on M4, level with those tracks, so that
# they stay clear of the M6 supply straps in the edge strip.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_width [$m6 getWidth]
set m6_grid [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_pitch

set taken {}
foreach obstruction [$partition_master getObstructions] {
  if {[$obstruction getTechLayer] ne $m6} continue
  lappend taken [list [$obstruction yMin] [$obstruction yMax]]
}
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m6} continue
      lappend taken [list [$shape yMin] [$shape yMax]]
    }
  }
}

proc free_tracks {inst} {
  global taken m6_width m6_origin m6_pitch
  set box [$inst getBBox]
  set free {}
  set first [expr {int(ceil(([$box yMin] - $m6_origin) / double($m6_pitch)))}]
  for {set y [expr {$m6_origin + $first * $m6_pitch}]} {$y < [$box yMax]} {incr y $m6_pitch} {
    set low [expr {$y - [$box yMin] - $m6_width}]
    set high [expr {$y - [$box yMin] + $m6_width}]
    set clear 1
    foreach span $taken {
      if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $y
    }
  }
  return $free
}

# Lane l of a partition takes two free tracks of its row, the lanes spread from north to south.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {_(w|e)([0-9])$} [$inst getName] -> side row
  set first_lane [expr {($side eq "w" ? 0 : 16) + 4 * $row}]
  set edge_x [expr {$side eq "w" ? 0.036 : $die_width - 0.036}]
  set tracks [free_tracks $inst]
  if {[llength $tracks] < 16} {
    error "[$inst getName] leaves [llength $tracks] M6 tracks free, too few for its PHY control nets"
  }
  set spread [expr {[llength $tracks] / 8}]
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach bus {lane_phy_ready lane_phy_enable} slot {0 1} {
      set y [lindex $tracks [expr {[llength $tracks] - 1 - $spread * (2 * $lane + $slot)}]]
      place_pin -pin_name "$bus\[[expr {$first_lane + $lane}]\]" -layer M4 -location "$edge_x [expr {$y / double($dbu)}]" -pin_size {0.072 0.024} -force_to_die_boundary
    }
  }
}
puts "partition u_partition_w0 leaves [llength [free_tracks [$block findInst u_partition_w0]]] M6 tracks free"

# FABRIC PINS
# The fabric bus leaves on the spine's north edge in lane order from west to east, each
# lane's 69 bits together. Successive pins take M3, M5 and M7 in turn, so on each layer
# they stand about three pin steps apart, which is at least two tracks on all three.
set fabric_ports {}
for {set lane 0} {$lane < 32} {incr lane} {
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend fabric_ports "fabric_block\[[expr {66 * $lane + $bit}]\]"
  }
  foreach bus {fabric_valid fabric_start fabric_filler} {
    lappend fabric_ports "$bus\[$lane\]"
  }
}

proc on_track {layer_name x} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  set track [expr {round(($x * $dbu - $origin) / double($pitch))}]
  expr {($origin + $track * $pitch) / double($dbu)}
}

set fabric_layers {M3 M5 M7}
set margin 2.0
set step [expr {($east_left - $west_right - 2 * $margin) / [llength $fabric_ports]}]
set index 0
foreach port $fabric_ports {
  set layer [lindex $fabric_layers [expr {$index % 3}]]
  set x [on_track $layer [expr {$west_right + $margin + ($index + 0.5) * $step}]]
  place_pin -pin_name $port -layer $layer -location "$x [expr {$die_height - 0.064}]" -pin_size {0.032 0.128} -force_to_die_boundary
  incr index
}

# SOUTH PINS
# APB and its clock and reset at the west end of the spine's south edge, core_clk at the
# spine centre under the clock trunk, then frame timing and test.
set south_ports [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite]
foreach {bus width} {apb_paddr 16 apb_pwdata 32 apb_pstrb 4 apb_pprot 3 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_ports "$bus\[$bit\]"
  }
}
lappend south_ports apb_pready apb_pslverr "scan_in\[16\]" "scan_out\[16\]"
set west_half [llength $south_ports]
lappend south_ports core_clk core_rst_n frame_sync
for {set bit 0} {$bit < 12} {incr bit} {
  lappend south_ports "frame_number\[$bit\]"
}
lappend south_ports scan_en test_mode
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set spine_middle [expr {($west_right + $east_left) / 2}]
set step [expr {($spine_middle - $west_right - 2 * $margin) / $west_half}]
set index 0
foreach port $south_ports {
  if {$index < $west_half} {
    set x [expr {$west_right + $margin + $index * $step}]
  } else {
    set x [expr {$spine_middle + ($index - $west_half) * $step}]
  }
  set layer [expr {$port eq "core_clk" ? "M7" : "M5"}]
  place_pin -pin_name $port -layer $layer -location "[on_track $layer $x] 0.064" -pin_size {0.032 0.128} -force_to_die_boundary
  incr index
}

# WELL TAPS
# The edge strips get their own taps, and the halo keeps rows clear of the partition edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.08 -halo_width_y 0.54

write_db $out_dir/2_floorplan.odb
