source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/corners.tcl
set view_dir $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner in the session, with the partition model of the same corner for the eight hard macros.
set corner $::env(VIEW_CORNER)
read_timing_libraries [dict get {slow SS typical TT fast FF} $corner]
read_liberty $::env(PARTITION_LIB)
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

# TIMING MODEL
# The model keeps the scan arcs, because the chip level times shift through it as well.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
free_test_controls
write_timing_model -library_name kearsarge_ccb_$corner -cell_name kearsarge_ccb $view_dir/kearsarge_ccb_$corner.lib
puts "timing model: kearsarge_ccb_$corner.lib written"

# ABSTRACT
# Written as drawn. cover_lef.py then turns all but an edge ring into one obstruction a layer.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $::env(VIEW_ABSTRACT)
  puts "abstract: [file tail $::env(VIEW_ABSTRACT)] written"

  # SUPPLY STRAPS
  # write_abstract_lef draws the M9 straps as obstructions. The chip level feeds the grid from its bumps on M9,
  # so cover_lef.py turns the straps listed here into the pins of their nets.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m9 [[ord::get_db_tech] findLayer M9]
  set handle [open $::env(VIEW_STRAPS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set count 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
        puts $handle [format "%s M9 %.3f %.3f %.3f %.3f" [$net getName] [expr {double([$wire xMin]) / $dbu}] \
          [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        incr count
      }
    }
    puts "abstract: [$net getName] has $count M9 straps"
  }
  close $handle
}
