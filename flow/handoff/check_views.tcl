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

# SUPPLY PINS
# The top's database is read into a second database, because read_db needs an empty one and this session
# already holds the abstract.
if {[info exists ::env(SUPPLY_DB)]} {
  if {![file readable $::env(SUPPLY_DB)] || ![file readable $::env(FEED_CONFIG)]} {
    error "read-back: $::env(SUPPLY_DB) or $::env(FEED_CONFIG) can't be read"
  }
  set chip_db [odb::dbDatabase_create]
  odb::read_db $chip_db $::env(SUPPLY_DB)
  set chip_block [[$chip_db getChip] getBlock]
  set scale [expr {double($dbu) / [$chip_block getDbUnitsPerMicron]}]

  # Metal of each supply net in the database
  set metal {}
  foreach net [$chip_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    dict set metal $name {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict lappend metal $name [[$wire getTechLayer] getName] \
          [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { expr {round($value * $scale)} }]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend metal $name [[$box getTechLayer] getName] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value * $scale)} }]
        }
      }
    }
  }

  # Pin shapes and obstructions of the abstract
  set pin_shapes {}
  foreach name $supply_pins {
    dict set pin_shapes $name {}
    foreach pin [[$master findMTerm $name] getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend pin_shapes $name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc on_layer {shapes layer} {
    set boxes {}
    foreach {name box} $shapes {
      if {$name eq $layer} {
        lappend boxes $box
      }
    }
    return $boxes
  }
  proc inside {inner boxes} {
    lassign $inner x0 y0 x1 y1
    foreach box $boxes {
      lassign $box left bottom right top
      if {$left <= $x0 && $bottom <= $y0 && $x1 <= $right && $y1 <= $top} {
        return 1
      }
    }
    return 0
  }

  # Every M9 strap a pin of its net
  set summary {}
  foreach name [dict keys $metal] {
    if {$name ni $supply_pins} {
      error "read-back: $design.lef has no supply pin $name"
    }
    set straps [on_layer [dict get $metal $name] M9]
    set pins [on_layer [dict get $pin_shapes $name] M9]
    set missing [lmap strap $straps { if {[inside $strap $pins]} continue; set strap }]
    if {[llength $straps] == 0 || [llength $missing] > 0} {
      set first [lmap value [lindex $missing 0] { format %.3f [expr {double($value) / $dbu}] }]
      error "read-back: [llength $missing] of [llength $straps] M9 straps of $name are no pin shape of $name in $design.lef, first at ($first) um"
    }
    lappend summary "$name [llength $straps] M9 pin straps"
  }

  # Every supply pin shape on metal of its own net, and open to the router
  set pin_count 0
  foreach name $supply_pins {
    foreach {layer box} [dict get $pin_shapes $name] {
      set own [expr {[dict exists $metal $name] ? [on_layer [dict get $metal $name] $layer] : {}}]
      set where [lmap value $box { format %.3f [expr {double($value) / $dbu}] }]
      if {![inside $box $own]} {
        error "read-back: the $layer pin shape of $name at ($where) um lies off the metal of $name"
      }
      lassign $box x0 y0 x1 y1
      foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $obstruction left bottom right top
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
          error "read-back: the $layer pin shape of $name at ($where) um lies under an obstruction"
        }
      }
      incr pin_count
    }
  }

  # Bump feed points of the sign-off configuration
  # Every line of a sources list must be a point, so that a list the parser misreads fails instead of shrinking.
  set handle [open $::env(FEED_CONFIG)]
  set table ""
  set net ""
  set feeds {}
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {$net ne ""} {
      if {[regexp {^\s*\]\s*$} $line]} {
        set net ""
      } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
        dict lappend feeds $net [list $layer $x $y]
      } else {
        error "read-back: $::env(FEED_CONFIG):$number not understood in sources.$net: $line"
      }
    } elseif {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> header]} {
      set table $header
    } elseif {$table eq "power" && [regexp {^\s*sources\.} $line]} {
      if {![regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net]} {
        error "read-back: $::env(FEED_CONFIG):$number not understood: $line"
      }
    }
  }
  close $handle
  set feed_count 0
  foreach name $supply_pins {
    if {![dict exists $feeds $name]} {
      error "read-back: $::env(FEED_CONFIG) has no sources.$name in its \[power\] table"
    }
    foreach point [dict get $feeds $name] {
      lassign $point layer x y
      set spot [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      set pins [on_layer [dict get $pin_shapes $name] $layer]
      if {![inside [concat $spot $spot] $pins]} {
        error "read-back: the $name feed point ($x, $y) on $layer lies on no $layer pin shape of $name"
      }
      incr feed_count
    }
  }
  puts "read-back: $design abstract, [join $summary {, }], $pin_count supply pin shapes on their own nets, $feed_count feed points on pins"
}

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
