source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/scan_swap.tcl
source $::env(ROOT)/flow/top/views.tcl
set out_dir $::env(OUT_DIR)

read_views slow
read_db $out_dir/2_pdn.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
set_dont_use $dont_use_cells

# SCAN FLOPS
swap_scan_flops scan_en
write_db $out_dir/3_1_scan.odb

# CONSTRAINTS
# Read after the swap, because exceptions bound to the replaced flops would be lost.
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc

# PORT BUFFERS
# Every lane, fabric, frame and APB port gets its own buffer. The lane buffers land in
# the edge strips beside their partition pins.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# STATION FENCES
# Each row's tap station sits across the spine level with its two partitions, the north
# output station at the top of the spine under the fabric pins, and the APB slave, time
# base, reset control and register handshake at its south end by their pins. The fences
# leave the rest of the spine to the register bus, the PHY control and the repeaters of
# the tap-to-north hops.
set die [$block getDieArea]
set spine_left [[[$block findInst u_partition_w0] getBBox] xMax]
set spine_right [[[$block findInst u_partition_e0] getBBox] xMin]

proc fence {name box patterns} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence $name: $count cells"
}

# Generate names keep their brackets escaped in the database, so the row index is
# matched with a wildcard on either side.
set station_height [expr {round(6.0 * $dbu)}]
for {set row 0} {$row < 4} {incr row} {
  set partition_box [[$block findInst u_partition_w$row] getBBox]
  set middle [expr {([$partition_box yMin] + [$partition_box yMax]) / 2}]
  fence tap_row$row [list $spine_left [expr {$middle - $station_height / 2}] $spine_right [expr {$middle + $station_height / 2}]] \
    [list "u_fabric_bus.g_row??$row??.*"]
}

# The north station's group also takes the buffers and inverters between its flops and
# the fabric output ports. Left free, the placer put them south of the station, so every
# bit climbed past the station twice and the spine's vertical tracks overflowed there.
set north_height [expr {round(28.0 * $dbu)}]
fence north_station [list $spine_left [expr {[$die yMax] - $north_height}] $spine_right [$die yMax]] \
  [list u_fabric_bus.g_station_north*]
set north_group [$block findGroup north_station]
set port_cells 0
foreach bterm [$block getBTerms] {
  if {![string match fabric_* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    if {[$inst getGroup] eq "NULL"} {
      $north_group addInst $inst
      incr port_cells
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
}
puts "fence north_station: $port_cells buffers and inverters of the fabric outputs"

set south_height [expr {round(10.0 * $dbu)}]
fence south_control [list $spine_left [$die yMin] $spine_right [expr {[$die yMin] + $south_height}]] \
  [list u_apb_slave.* u_time_base.* u_reset_control.* u_reg_cdc.* held_* request acknowledge core_reset_state* bus_* time_*]

# GLOBAL PLACEMENT
# Timing-driven against the partitions' timing model. The spine is sparse, so the
# density target only keeps the stations compact.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
write_db $out_dir/3_2_global_place.odb

# ELECTRICAL REPAIR
# Wires over 100 um are split here already, because the estimate reads their slew low (global_route.tcl).
set max_wire_length 100
repair_design -max_wire_length $max_wire_length
detailed_placement
write_db $out_dir/3_3_detail_place.odb

# TIMING REPAIR AT SS
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement

# NORTH STATION FENCE RELEASED
# The fence admits only its own group. Kept, it would push every clock and delay buffer that the later stages
# add for the station into the rows just south of it, where run 43's route kept its last markers. The station's
# cells are legal here, so the fence is taken out.
set north_region [$north_group getRegion]
odb::dbGroup_destroy $north_group
odb::dbRegion_destroy $north_region
puts "fence north_station: released"
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

# REPORTS
report_tns > $out_dir/3_place_timing.rpt
report_wns >> $out_dir/3_place_timing.rpt
report_worst_slack -max >> $out_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $out_dir/3_place_timing.rpt

# TAP-TO-NORTH HOP
# Row 3 has the longest hop to the north output station.
set north_inputs [get_pins u_fabric_bus.g_station_north*/D]
report_checks -path_delay max -from [get_cells u_fabric_bus.g_row?3?.*] -to $north_inputs > $out_dir/3_place_hop.rpt
set handle [open $out_dir/3_place_hop_rows.rpt w]
for {set row 0} {$row < 4} {incr row} {
  set path [find_timing_paths -path_delay max -from [get_cells u_fabric_bus.g_row?$row?.*] -to $north_inputs]
  puts $handle "row $row tap to north: worst slack [format %.1f [get_property $path slack]] ps"
}
close $handle
