source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/partition/corners.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
read_timing_libraries [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/6_final.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/ccb_partition_$corner.spef
read_spef $view_dir/ccb_partition_$corner.spef

# TIMING MODEL
# The model keeps the scan arcs, because the top times shift through it as well.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
free_test_controls
write_timing_model -library_name ccb_partition_$corner -cell_name ccb_partition $view_dir/ccb_partition_$corner.lib

# COVERED ABSTRACT
# Below M6 the abstract would list every wire of the partition, and the top's router would check its own routes
# against all of them in each of the eight copies, though the top never routes there. Each layer from M1 to M5 is
# therefore one cover, 0.5 um in from the outline, where the top also blocks its own routing; only the shapes in
# that edge ring, where the top reaches the pins, are kept as they are. M6, where the top routes in the reserved
# bands, keeps every shape. The shapes are written as drawn (no bloat): bloated and merged, they covered whole pins
# on the east edge, which the top's router then could not reach (DRT-0073). A shape that overlaps a pin on its own
# layer can only be the pin's own wire, and is left out, so that every pin stays open to the top.
proc cover_abstract {lef width height} {
  set margin 0.5
  set covered {M1 M2 M3 M4 M5}
  set inner [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set section ""
  set layer ""
  set dropped 0
  set seen {}
  set pin_rects {}
  set pin_layer ""
  set in_pin 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set in_pin 1 }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_pin 0 }
    if {!$in_pin} continue
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} continue
    if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend pin_rects $pin_layer [list $x0 $y0 $x1 $y1]
    }
  }
  set own_wires 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend out $line
      if {$section eq "obs" && $layer in $covered} {
        lappend out "     RECT  [join $inner { }] ;"
        lappend seen $layer
      }
      continue
    }
    if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1] && $layer in $covered} {
      set inside [expr {$x0 >= $margin && $y0 >= $margin && $x1 <= $width - $margin && $y1 <= $height - $margin}]
      if {$section eq "pin" && $x1 > $margin && $x0 < $width - $margin && $y1 > $margin && $y0 < $height - $margin} {
        error "a $layer pin shape ($x0 $y0 $x1 $y1) lies under the abstract's cover"
      }
      if {$section eq "obs" && $inside} {
        incr dropped
        continue
      }
    }
    if {$section eq "obs" && [dict exists $pin_rects $layer] &&
        [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
      set touches 0
      foreach pin [dict get $pin_rects $layer] {
        lassign $pin px0 py0 px1 py1
        if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} { set touches 1; break }
      }
      if {$touches} {
        incr own_wires
        continue
      }
    }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      foreach missing $covered {
        if {$missing ni $seen} {
          lappend out "    LAYER $missing ;" "     RECT  [join $inner { }] ;"
        }
      }
      set section ""
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "abstract: M1 to M5 covered 0.5 um in from the outline, $dropped shapes under the cover dropped,\
    $own_wires shapes on pins left out"
}

# The netlist, constraints and abstract do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
  # NETLIST AND CONSTRAINTS
  write_verilog $view_dir/ccb_partition.v
  foreach mode {func shift} {
    file copy -force $::env(ROOT)/sdc/ccb_partition_$mode.sdc $view_dir/ccb_partition_$mode.sdc
  }

  # ABSTRACT
  # The reserved M6 bands are routing blockages of the partition's own routing. They are taken out of this session
  # before the abstract is written, so that the top sees them free.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_factor 0 $view_dir/ccb_partition.lef
  cover_abstract $view_dir/ccb_partition.lef [expr {double([[$block getDieArea] xMax]) / $dbu}] \
    [expr {double([[$block getDieArea] yMax]) / $dbu}]

  # Every M6 obstruction of the abstract must lie outside the bands.
  set handle [open $view_dir/ccb_partition.lef]
  set layer ""
  set inside 0
  set obstruction_section 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS} $line]} { set obstruction_section 1 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {!$obstruction_section || $layer ne "M6"} continue
    if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
      foreach band $bands {
        lassign $band bottom top
        if {round($y0 * $dbu) < $top && $bottom < round($y1 * $dbu)} { incr inside }
      }
    }
  }
  close $handle
  if {$inside > 0} {
    error "the abstract has $inside M6 obstructions inside the reserved bands"
  }
  puts "abstract: [llength $bands] reserved M6 bands, no obstruction inside them"
}
