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
# therefore one cover, 0.5 um in from the outline, where the top also blocks its own routing. In the edge ring,
# where the top reaches the pins, the abstract takes every drawn shape from the stream (ring_shapes.py), cuts
# and supply rails included: write_abstract_lef leaves out both, and the top's router put an M2 jog on a
# partition rail and a V4 beside a partition via there. A pin's own area on its layer stays open. M6, where the
# top routes in the reserved bands, keeps every shape as written.
# The parts of a rectangle outside another, as up to four rectangles.
proc subtract_rect {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set bottom [expr {max($y0, $cy0)}]
  set top [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $bottom $cx0 $top] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $bottom $x1 $top] }
  return $pieces
}

proc cover_abstract {lef width height ring_file} {
  set margin 0.5
  set covered {M1 M2 M3 M4 M5}
  set cuts {V1 V2 V3 V4}
  set inner [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle

  # PIN SHAPES BY LAYER
  set pin_rects {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$section eq "pin" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend pin_rects $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # EDGE RING
  # The supply pins' M1 and M2 ends at the outline, where the top's rails abut them, are cut out of the ring's
  # rails, so that the abstract keeps them as pins.
  set ring {}
  set handle [open $ring_file]
  while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    set pieces [list [list $x0 $y0 $x1 $y1]]
    if {[dict exists $pin_rects $layer]} {
      foreach pin [dict get $pin_rects $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $pin}]]
      }
    }
    foreach piece $pieces {
      dict lappend ring $layer "     RECT  [join $piece { }] ;"
    }
  }
  close $handle

  set out {}
  set section ""
  set layer ""
  set dropped 0
  set seen {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend out $line
      if {$section eq "obs" && $layer in [concat $covered $cuts]} {
        if {$layer in $covered} { lappend out "     RECT  [join $inner { }] ;" }
        if {[dict exists $ring $layer]} { lappend out {*}[dict get $ring $layer] }
        lappend seen $layer
      }
      continue
    }
    if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin" && $layer in $covered && $x1 > $margin && $x0 < $width - $margin &&
          $y1 > $margin && $y0 < $height - $margin} {
        error "a $layer pin shape ($x0 $y0 $x1 $y1) lies under the abstract's cover"
      }
      if {$section eq "obs" && $layer in [concat $covered $cuts]} {
        incr dropped
        continue
      }
      if {$section eq "obs" && $layer eq "M6" && [dict exists $pin_rects M6]} {
        set own 0
        foreach pin [dict get $pin_rects M6] {
          lassign $pin px0 py0 px1 py1
          if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} { set own 1; break }
        }
        if {$own} continue
      }
    }
    if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      foreach missing [concat $covered $cuts] {
        if {$missing ni $seen} {
          lappend out "    LAYER $missing ;"
          if {$missing in $covered} { lappend out "     RECT  [join $inner { }] ;" }
          if {[dict exists $ring $missing]} { lappend out {*}[dict get $ring $missing] }
        }
      }
      set section ""
    }
    lappend out $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  set added 0
  dict for {layer rects} $ring { incr added [llength $rects] }
  puts "abstract: M1 to M5 covered 0.5 um in from the outline, $dropped written shapes replaced,\
    $added drawn shapes of the edge ring added"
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
    [expr {double([[$block getDieArea] yMax]) / $dbu}] $view_dir/ring_shapes.txt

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
