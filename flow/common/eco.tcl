# CELLS BEFORE THE ECO
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# REPAIR ON EXTRACTED PARASITICS
# Only what fails is repaired, with 2 ps of hold margin, because every changed net costs another detailed route.
# Hold endpoints that repair leaves get a delay buffer in front of the endpoint pin.
proc eco_repair {} {
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_setup 0
  repair_timing -hold -hold_margin 2
  global_connect

  set hold_index 0
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[catch {get_pins [get_full_name $pin]}]} continue
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
      -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
    incr hold_index
  }
  puts "hold buffers inserted by hand: $hold_index"
}

# LEGALIZATION
# Only new, resized, inserted and moved cells may move, so the untouched wires stay valid.
proc eco_legalize {before moved} {
  set block [ord::get_db_block]
  set changed $moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      dict set changed $name $inst
    }
  }
  check_placement -verbose
  puts "ECO cells: [dict size $changed] new, resized or moved"
  return $changed
}

# With ::eco_hold_wires at 0, the untouched wires stay as they are, routed wires of their nets, for the router to
# keep or move.
if {![info exists ::eco_hold_wires]} {
  set ::eco_hold_wires 1
}

# HELD WIRES
# The detailed router routes every net it is given again, so a reroute after a small ECO moved wires far from it
# and broke clean ones (412 violations on a partition). Each untouched routed net is therefore held for the
# reroute: its wire is detached, its global-route guides dropped, and its shapes stand in as special wiring,
# which the router keeps as fixed shapes and does not route. Afterwards the special shapes go and the wire is
# attached again as it was.
proc hold_wires {touched {keep {}}} {
  set block [ord::get_db_block]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire]
  }
  puts "ECO nets held: [dict size $held], with $shapes shapes as fixed special wiring"
  return $held
}

# The router writes its access points back over those of the first route, and crashed there on a held net's
# pin (signal 11 in updateDbAccessPoints). A database read from DEF has none, and routed clean, so the old ones
# are cleared first.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set indices {}
  foreach inst [$block getInsts] {
    dict set indices [$inst getPinAccessIdx] 1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach index [dict keys $indices] {
        $master clearPinAccess $index
      }
    }
  }
}

proc release_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# A held net named in a router violation is released to be routed again: its wire goes, and it is left to the
# next global route.
proc release_for_reroute {held names} {
  set released 0
  foreach name $names {
    if {![dict exists $held $name]} continue
    lassign [dict get $held $name] net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    odb::dbWire_destroy $wire
    set held [dict remove $held $name]
    incr released
  }
  return [list $held $released]
}

# NETS WITH A SHAPE IN GIVEN BOXES
# Routed signal nets outside skip (and, with skip_ports, off every port) that have a wire shape or cut overlapping
# one of the boxes that the command prefix candidates returns for that shape.
proc nets_overlapping {candidates skip {skip_ports 0}} {
  set block [ord::get_db_block]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {$skip_ports && [llength [$net getBTerms]] > 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    $paths begin $wire
    while {!$found && [$paths getNextPath $path]} {
      while {!$found && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        foreach box [{*}$candidates $shape] {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      dict set near [$net getName] $net
    }
  }
  return $near
}

# NEIGHBOURS OF CHANGED CELLS
# Routed signal nets outside skip with a wire shape on M1 or M2, or a cut whose lower layer is M1 or M2, that
# overlaps a changed cell's box grown by margin (um): the wires that a new pin's access has to cross.
proc nets_near_cells {insts margin skip} {
  set grow [expr {round($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set ::eco_cell_boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend ::eco_cell_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return [nets_overlapping cell_boxes_at $skip]
}

proc cell_boxes_at {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set layer [[$via getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  expr {$layer in {M1 M2} ? $::eco_cell_boxes : {}}
}

# NETS IN THE REROUTE'S REACH
# Routed signal nets outside skip with a wire shape or cut that overlaps a guide of one of the given nets, grown by
# margin (um). The guides are binned on a 5 um grid, so that each shape is held only against the guides near it.
# Nets on a port are left out: left routed, five fabric outputs stopped the router's connectivity check after its
# first iteration ("1 pin not visited", run 52), so they stay held.
proc nets_near_guides {nets margin skip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow [expr {round($margin * $dbu)}]
  set ::eco_bin [expr {5 * $dbu}]
  set ::eco_guide_bins {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [expr {[$box xMin] - $grow}]
      set y0 [expr {[$box yMin] - $grow}]
      set x1 [expr {[$box xMax] + $grow}]
      set y1 [expr {[$box yMax] + $grow}]
      for {set i [expr {$x0 / $::eco_bin}]} {$i <= $x1 / $::eco_bin} {incr i} {
        for {set j [expr {$y0 / $::eco_bin}]} {$j <= $y1 / $::eco_bin} {incr j} {
          dict lappend ::eco_guide_bins $i,$j [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return [nets_overlapping guide_boxes_at $skip 1]
}

proc guide_boxes_at {shape} {
  set key [expr {(([$shape xMin] + [$shape xMax]) / 2) / $::eco_bin}],[expr {(([$shape yMin] + [$shape yMax]) / 2) / $::eco_bin}]
  expr {[dict exists $::eco_guide_bins $key] ? [dict get $::eco_guide_bins $key] : {}}
}

# REROUTE OF THE TOUCHED NETS
# Only the nets that the ECO touched are routed again, on guides of the incremental global route, with every
# other wire held as it was. Held wires are fixed to the router, so a new pin hemmed in by them can keep
# violations that no iteration clears (5 after 40 minutes on the top). Releasing every net within 1 um of a
# changed cell took 6,279 nets into the route there, so only the held nets that a pass's violations name are
# released for the next pass.
# A second pass has not yet worked at the top: a net released after the first stopped the router with DRT-0218,
# both with its saved guides (run 40) and with new ones from a global route (run 44). With a release margin
# (um), the held nets whose M1 or M2 wires or V1 or V2 cuts come that near a changed cell are released before
# the first pass instead. Their pins have not moved, so they keep the guides of the stage's first global route.
# With a reach margin (um), the nets whose wires lie within that margin of a rerouted net's guides are not held
# but stay routed wires of their own nets, which the router holds to every rule: against held (special) wiring it
# left corner-spacing and end-of-line markers that only sign-off found (run 50).
proc eco_reroute {changed congestion_report drc_report {release_margin 0} {reach_margin 0}} {
  set touched {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $congestion_report
  if {$release_margin > 0} {
    set near [nets_near_cells [dict values $changed] $release_margin $touched]
    dict for {name net} $near {
      odb::dbWire_destroy [$net getWire]
      dict set touched $name $net
    }
    puts "ECO nets released near changed cells: [dict size $near] within $release_margin um"
  }

  # A pass ends after 12 iterations. Held nets that its violations name are then released, a global route of
  # every net not held gives new guides, and the route runs again, at most twice. The held nets are special
  # then, so the global route leaves them out.
  set keep {}
  if {$reach_margin > 0} {
    set keep [nets_near_guides [dict values $touched] $reach_margin $touched]
    puts "ECO nets left routed within the reroute's reach: [dict size $keep] within $reach_margin um of its guides"
  }
  if {$::eco_hold_wires} {
    set held [hold_wires $touched $keep]
  } else {
    set held {}
    puts "ECO nets held: none, every other wire stays a routed wire of its net"
  }
  for {set pass 1} {1} {incr pass} {
    clear_access_points
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1} message]
    if {$failed} {
      release_wires $held
      error "ECO reroute stopped: $message"
    }
    set violations [detailed_route_num_drvs]
    puts "ECO route pass $pass: $violations violations"
    if {$violations == 0 || $pass >= 3} break
    set names {}
    set handle [open $drc_report]
    while {[gets $handle line] >= 0} {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend names $name [string map {[ \\[ ] \\]} $name]
        }
      }
    }
    close $handle
    lassign [release_for_reroute $held [lsort -unique $names]] held released
    puts "ECO route pass $pass: $released held nets named in its violations released"
    if {$released == 0} break
    global_route -congestion_report_file $congestion_report
  }
  release_wires $held
  puts "router violations: $violations"
  return $violations
}
