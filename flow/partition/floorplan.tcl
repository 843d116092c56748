source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/partition_outline.tcl
set build_dir $::env(BUILD_DIR)

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design ccb_partition

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list 0 $core_margin $partition_width [expr {$partition_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS
# Each lane's SRAM sits in a facing pair: lanes 0 and 1 flush with the north edge, lanes 2 and 3 flush with the south edge.
# The left SRAM of a pair is mirrored, so both pin columns (left edge, M4) face the gap between them.
set sram_gap 18.0
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] names no lane"
  }
  dict set srams $lane $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3}} {
  error "expected the SRAMs of lanes 0 to 3, found lanes [dict keys $srams]"
}

# The pin columns are put on M3 tracks (0.009 + 0.036 k), so that vias can reach them from the gap. Each SRAM
# stands 0.288 um from its edge, the first M4 track step inside the core, which puts its pins on M4 tracks.
set gap_left [expr {$partition_width / 2.0 - $sram_gap / 2.0}]
set gap_right [expr {$partition_width / 2.0 + $sram_gap / 2.0}]
set right_x [expr {round($gap_right / 0.036) * 0.036}]
set left_x [expr {round(($gap_left - $sram_width) / 0.036) * 0.036 + 0.018}]
set edge_offset 0.288
set north_y [expr {$partition_height - $edge_offset - $sram_height}]
dict for {lane inst} $srams {
  set x [expr {$lane % 2 == 0 ? $left_x : $right_x}]
  set y [expr {$lane < 2 ? $north_y : $edge_offset}]
  set orient [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "lane $lane SRAM [$inst getName] at ($x, $y) $orient"
}

# ROWS AND TAPS
# Rows stop 1.08 um beside and 0.54 um above and below each SRAM, which leaves room for hold buffers at the pins.
# Every row piece, however short, gets taps at both ends, which keeps short rows beside the SRAMs within tap reach.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# Pins are 0.192 um long. The first M5 strap pair stands at x = 0.300 um, and the M4 pads of its via stacks start
# 0.248 um from the west edge, where a 0.240 um pin ended 8 nm short of them (M4.S.2 wants 40 nm).
set pin_length 0.192

proc place_column {ports edge bottom top} {
  global partition_width pin_length
  set count [llength $ports]
  set length $pin_length
  set x [expr {$edge eq "west" ? $length / 2.0 : $partition_width - $length / 2.0}]
  set first_track [expr {int(ceil(($bottom - 0.012) / 0.048))}]
  set last_track [expr {int(floor(($top - 0.012) / 0.048))}]
  set step [expr {($last_track - $first_track) / $count}]
  if {$step < 2} {
    error "$count pins do not fit between $bottom and $top um on the $edge edge"
  }
  set track [expr {$last_track - $step / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x [expr {0.012 + $track * 0.048}]] \
      -pin_size [list $length 0.024] -placed_status
    incr track -$step
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $last} {$bit >= $first} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set lanes [dict size $srams]
set lane_share [expr {$partition_height / $lanes}]

# West edge: lane group by lane, lane 0 at the north
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat [list "lane_rx_valid\[$lane\]"] \
    [bus_bits lane_rx_block [expr {66 * $lane}] [expr {66 * $lane + 65}]] \
    [list "lane_slip\[$lane\]"]]
  set top [expr {$partition_height - $lane * $lane_share}]
  place_column $ports west [expr {$top - $lane_share}] $top
}

# East edge: register bus above the clock, time bus and control below it, fabric by lane to the north and south
set upper_ports [concat reg_select reg_write [bus_bits reg_addr 0 7] [bus_bits reg_strobe 0 3] \
  [bus_bits reg_wdata 0 31] reg_ready [bus_bits reg_rdata 0 31]]
set lower_ports [concat time_tick [bus_bits time_count 0 31] core_reset scan_en test_mode \
  [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set clock_track [expr {round(($partition_height / 2.0 - 0.012) / 0.048)}]
set clock_y [expr {0.012 + $clock_track * 0.048}]
set middle_half [expr {max([llength $upper_ports], [llength $lower_ports]) * 3 * 0.048 + 0.4}]
set middle_bottom [expr {$clock_y - $middle_half}]
set middle_top [expr {$clock_y + $middle_half}]
place_column $upper_ports east [expr {$clock_y + 0.4}] $middle_top
place_column $lower_ports east $middle_bottom [expr {$clock_y - 0.4}]
place_pin -pin_name core_clk -layer M4 -location [list [expr {$partition_width - $pin_length / 2.0}] $clock_y] \
  -pin_size [list $pin_length 0.024] -placed_status

set fabric_share [expr {$middle_bottom / ($lanes / 2)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ports [concat [list "fabric_valid\[$lane\]" "fabric_start\[$lane\]" "fabric_filler\[$lane\]"] \
    [bus_bits fabric_block [expr {66 * $lane}] [expr {66 * $lane + 65}]]]
  if {$lane < $lanes / 2} {
    set top [expr {$partition_height - $lane * $fabric_share}]
  } else {
    set top [expr {$middle_bottom - ($lane - $lanes / 2) * $fabric_share}]
  }
  place_column $ports east [expr {$top - $fabric_share}] $top
}

# RESERVED M6 BANDS
# The top routes the PHY control nets over the partition on a third of the M6 tracks. Each band lies in the
# gap between two M6 strap pairs and is held free by a routing blockage on M6. A band takes one track more than
# a third of its strap pitch, so that the total stays above a third without a band at the north edge.
set m6_layer [$tech findLayer M6]
set strap_pitch [dict get $m6_strap pitch]
set pair_height [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set tracks_per_pitch [expr {$strap_pitch / $m6_pitch}]
set band_tracks [expr {int(ceil($tracks_per_pitch / 3.0)) + 1}]
set total_tracks [expr {int(floor(($partition_height - $m6_track_offset) / $m6_pitch)) + 1}]
set reserved_tracks 0
for {set pair_bottom [dict get $m6_strap offset]} {$pair_bottom < $partition_height} {set pair_bottom [expr {$pair_bottom + $strap_pitch}]} {
  set gap_middle [expr {$pair_bottom + $pair_height + ($strap_pitch - $pair_height) / 2.0}]
  set first [expr {int(round(($gap_middle - $m6_track_offset) / $m6_pitch - $band_tracks / 2.0))}]
  set last [expr {$first + $band_tracks - 1}]
  if {$last >= $total_tracks} break
  set bottom [expr {$m6_track_offset + ($first - 0.5) * $m6_pitch}]
  set top [expr {$m6_track_offset + ($last + 0.5) * $m6_pitch}]
  odb::dbObstruction_create $block $m6_layer 0 [expr {round($bottom * $dbu)}] \
    [expr {round($partition_width * $dbu)}] [expr {round($top * $dbu)}]
  incr reserved_tracks $band_tracks
}
set reserved_share [expr {double($reserved_tracks) / $total_tracks}]
puts "reserved M6: $reserved_tracks of $total_tracks tracks ([format %.1f [expr {100 * $reserved_share}]]%)"
if {$reserved_share < 1.0 / 3.0} {
  error "reserved M6 bands cover less than a third of the tracks"
}

# MACRO CHECK
source $::env(ROOT)/flow/common/checks.tcl
check_macros

write_db $build_dir/2_floorplan.odb
