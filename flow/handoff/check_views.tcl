source $::env(ROOT)/flow/common/settings.tcl
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)

# ABSTRACT
read_lef $tech_lef
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "read-back: $design.lef defines no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set abstract_pins {}
set supply_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins [$terminal getName]
    continue
  }
  if {[llength [$terminal getMPins]] == 0} {
    error "read-back: pin [$terminal getName] of $design.lef has no shape"
  }
  lappend abstract_pins [$terminal getName]
}
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0 || [llength $abstract_pins] == 0} {
  error "read-back: $design.lef is a [$master getType] of $width x $height um with [llength $abstract_pins] signal pins"
}
puts [format "read-back: %s.lef, %.3f x %.3f um, %d signal pins" $design $width $height [llength $abstract_pins]]

# FREE M6 TRACKS
# A track is free when no M6 shape of the abstract, pin or obstruction, lies on its centre line.
if {[info exists ::env(M6_FREE_SHARE)]} {
  set m6_boxes [lmap box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set box
  }]
  foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend m6_boxes $box
        }
      }
    }
  }
  set tracks 0
  set free 0
  for {set y $m6_track_offset} {$y < $height} {set y [expr {$y + $m6_pitch}]} {
    set centre [expr {round($y * $dbu)}]
    incr tracks
    set blocked 0
    foreach box $m6_boxes {
      if {[$box yMin] < $centre && $centre < [$box yMax]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set share [expr {double($free) / $tracks}]
  puts [format "read-back: %d of %d M6 tracks free across the abstract (%.1f%%)" $free $tracks [expr {100 * $share}]]
  if {$share < $::env(M6_FREE_SHARE)} {
    error "read-back: $design.lef leaves [format %.1f [expr {100 * $share}]]% of the M6 tracks free"
  }
}

# LIBERTY
# Each corner's model must hold the abstract's signal pins, and a timing arc to every output.
define_corners slow typical fast
foreach corner {slow typical fast} {
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "read-back: ${design}_$corner.lib has no cell $design"
  }
  set model_pins {}
  set outputs {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$pin is_bus] || [get_name $pin] in $supply_pins} continue
    lappend model_pins [get_name $pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs [get_name $pin]
    }
  }
  set missing [lmap name $abstract_pins { if {$name in $model_pins} continue; set name }]
  set extra [lmap name $model_pins { if {$name in $abstract_pins} continue; set name }]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    error "read-back: ${design}_$corner.lib lacks [llength $missing] abstract pins ([lrange $missing 0 2]) and has [llength $extra] others ([lrange $extra 0 2])"
  }
  set arc_sets [$cell timing_arc_sets]
  set timed {}
  foreach arc_set $arc_sets {
    dict set timed [get_name [$arc_set to]] 1
  }
  set untimed [lmap name $outputs { if {[dict exists $timed $name]} continue; set name }]
  if {[llength $untimed] > 0} {
    error "read-back: ${design}_$corner.lib has no arc to [llength $untimed] outputs, first [lindex $untimed 0]"
  }
  puts "read-back: ${design}_$corner.lib, [llength $model_pins] pins, [llength $arc_sets] arc sets, every output timed"
}
puts "read-back: $design abstract and models pass"
