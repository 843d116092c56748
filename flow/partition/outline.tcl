source $::env(ROOT)/flow/common/settings.tcl

set build_dir $::env(BUILD_DIR)
set outline_file $::env(ROOT)/flow/common/partition_outline.tcl
set target_utilization 0.53

# The width steps by 0.432 um, a common multiple of the site (0.054) and the vertical pitches (M1 and M3 0.036, M5 0.048).
# The height steps by 8.64 um, a common multiple of the row (0.270) and the horizontal pitches (M4 0.048, M6 0.064).
set width_step 0.432
set height_step 8.64

# SYNTHESIZED AREA
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design ccb_partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set height [expr {round(sqrt($core_area) / $height_step) * $height_step}]
set core_height [expr {$height - 2 * $core_margin}]
set width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($width * $core_height)}]

set handle [open $outline_file w]
puts $handle "# Written by flow/partition/outline.tcl from the synthesized netlist: [format %.0f $cell_area] um2 of cells and [format %.0f $sram_area] um2 of SRAM at [format %.1f $utilization]% utilization."
puts $handle "set partition_width [format %.3f $width]"
puts $handle "set partition_height [format %.3f $height]"
close $handle

puts "outline [format %.3f $width] x [format %.3f $height] um, cells [format %.1f $cell_area] um2, SRAM [format %.1f $sram_area] um2, utilization [format %.1f $utilization]%"
