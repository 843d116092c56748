source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/scan_stitch.tcl
source $::env(ROOT)/flow/partition/corners.tcl
source $::env(ROOT)/flow/partition/reports.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $build_dir/5_5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_5_eco.spef
}
write_stage_summary 5_5_eco_extracted $report_dir

# FILL
# Plain fillers only: decaps carry M1 shapes that can come too close to routed wires. The placer matches
# each gap's Vt implant, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supply_pins
check_grid

# PIN METAL
# A pin streams on its pin purpose only, and the partition's own wire covers part of it. A top wire that lands on
# the bare part then stands 24 nm from the partition's wire (M4.S.2 at the edge). Each signal pin is drawn in
# full as a wire segment of its net, at the layer's width and with no end extension, along the pin's length.
set block [ord::get_db_block]
set pin_shapes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      if {[$box getDX] >= [$box getDY]} {
        set ends [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set across [$box getDY]
      } else {
        set ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
        set across [$box getDX]
      }
      if {$across != $width} {
        error "pin [$bterm getName] is [expr {$across / 1000.0}] um across, not the [$layer getName] width"
      }
      lassign $ends x0 y0 x1 y1
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y0 0
      $encoder addPoint $x1 $y1 0
      incr pin_shapes
    }
  }
  $encoder end
}
puts "pin metal: $pin_shapes pin shapes drawn"

# SCAN CHAIN ORDER
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
report_scan_chains $scan_inputs $scan_outputs $report_dir/scan_chains.txt

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# STREAM TECHNOLOGY
# The platform's KLayout technology with its layer map, reading the LEFs where they lie.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set handle [open $build_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

# EXTRACTED TIMING
# The wires are those of the ECO stage, so its parasitics still hold.
write_stage_summary 6_final $report_dir
