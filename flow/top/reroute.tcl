source $::env(ROOT)/flow/common/eco.tcl

# WIRE SIGNATURES
# Each routed net's wire as its encoded words, so that a kept wire can be proved unchanged word for word,
# patches and via choices included.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set words {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    dict set signatures [$net getName] $words
  }
  return $signatures
}

# MARKERS OF A ROUTER REPORT
# One entry per marker: rule, layer, source net names and box (um).
proc report_markers {file} {
  set markers {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {- rule sources box layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    set names {}
    set cells {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      } elseif {[string match inst:* $source]} {
        lappend cells [string range $source 5 end]
      }
    }
    lappend markers [list [string trim $rule] $layer $names $box $cells]
  }
  return $markers
}

# The report writes names with escaped brackets, which the database may or may not hold.
proc marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Routed signal nets named by a marker together with a net of the reroute or a changed cell.
proc kept_neighbours {markers routed {cells {}}} {
  set kept {}
  foreach marker $markers {
    set nets {}
    set rerouted 0
    foreach name [lindex $marker 4] {
      if {[dict exists $cells $name] || [dict exists $cells [string map {\\[ [ \\] ]} $name]]} {
        set rerouted 1
      }
    }
    foreach name [lindex $marker 2] {
      set net [marker_net $name]
      if {$net eq "NULL"} continue
      if {[dict exists $routed [$net getName]]} {
        set rerouted 1
      } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {!$rerouted} continue
    foreach net $nets {
      dict set kept [$net getName] $net
    }
  }
  return $kept
}

# Box of the rerouted nets' guides, grown by margin (um), in database units.
proc guide_extent {routed margin} {
  set grow [expr {round($margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set extent {}
  dict for {name net} $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$extent eq {}} {
        set extent $corners
        continue
      }
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $extent x0 y0 x1 y1
  return [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# pin_access writes its access points over those in the database, and crashed there (signal 11 in
# updateDbAccessPoints) while the released route's points were still held, so they are cleared first.
proc refresh_router {} {
  clear_access_points
  pin_access
  clear_access_points
}

proc release_into_route {nets routed} {
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
    dict set routed $name $net
  }
  return $routed
}

# UNROUTED NETS
# A net that the router was given without guides is left without a wire and no violation, so the reroute fails on
# any signal net of two or more pins that has no wire.
proc check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
  }
  puts "routed: every signal net has a wire"
}

# ROUTING SHAPES OF A WIRE
# Layer and box of each segment and of each via landing on a routing layer from the lowest signal layer up. M1
# is left out, because its shapes are landings on cell pins, where the placement sets the spacing.
proc wire_boxes {wire} {
  set lowest [[[[ord::get_db] getTech] findLayer $::min_route_layer] getRoutingLevel]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= $lowest} {
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest} continue
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# Spacing that a net's rule asks for on a layer, or the layer's own where the net has none.
proc rule_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {max([$layer_rule getSpacing], [$layer getSpacing])}]
    }
  }
  return [$layer getSpacing]
}

# HELD RULE SPACING
# Held wires are fixed shapes to the router, which holds them to the layer's spacing only. Every kept net with a
# non-default rule therefore gets a same-layer obstruction over each of its shapes, grown by the rule's spacing
# less the layer's. The obstruction takes the layer's width as its width for the spacing rules, so that a new
# wire keeps the spacing of a wire of default width from it, not the wider spacing of a wide shape.
proc hold_rule_spacing {routed} {
  set block [ord::get_db_block]
  set obstructions {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    foreach entry [wire_boxes $wire] {
      lassign $entry layer x0 y0 x1 y1
      set grow [expr {[rule_spacing $net $layer] - [$layer getSpacing]}]
      if {$grow <= 0} continue
      set obstruction [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  puts "reroute: $nets kept nets with a non-default rule held by [llength $obstructions] obstructions"
  return $obstructions
}

proc release_rule_spacing {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# CLOSEST APPROACH TO RULED WIRES
# For each layer, the closest approach of a rerouted wire to a wire of another net with a non-default rule, read
# from the database, with the spacing that the two nets' rules ask for there. Shapes farther apart than reach (um)
# are not measured. Returns the rerouted nets that come closer than their spacing.
proc rule_approach {routed prefix {reach 0.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin $dbu
  set reach_dbu [expr {round($reach * $dbu)}]

  set bins {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach entry [wire_boxes $wire] {
      lassign $entry layer x0 y0 x1 y1
      set item [list [$net getName] [rule_spacing $net $layer] $x0 $y0 $x1 $y1]
      set name [$layer getName]
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins $name,$i,$j $item
        }
      }
    }
  }

  set closest {}
  set close {}
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach entry [wire_boxes $wire] {
      lassign $entry layer x0 y0 x1 y1
      set layer_name [$layer getName]
      set own [rule_spacing $net $layer]
      for {set i [expr {($x0 - $reach_dbu) / $bin}]} {$i <= ($x1 + $reach_dbu) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach_dbu) / $bin}]} {$j <= ($y1 + $reach_dbu) / $bin} {incr j} {
          if {![dict exists $bins $layer_name,$i,$j]} continue
          foreach item [dict get $bins $layer_name,$i,$j] {
            lassign $item other spacing a0 b0 a1 b1
            if {$other eq $name} continue
            set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
            set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > $reach_dbu} continue
            set required [expr {max($spacing, $own)}]
            if {![dict exists $closest $layer_name] || $distance < [lindex [dict get $closest $layer_name] 0]} {
              dict set closest $layer_name [list $distance $required $name $other \
                [format "%.3f %.3f" [expr {double($x0 + $x1) / 2 / $dbu}] [expr {double($y0 + $y1) / 2 / $dbu}]]]
            }
            if {$distance < $required} {
              dict set close $name $net
            }
          }
        }
      }
    }
  }

  set handle [open ${prefix}_approach.txt w]
  foreach layer_name [lsort -dictionary [dict keys $closest]] {
    lassign [dict get $closest $layer_name] distance required name other at
    set line [format "%s %.3f um (rule %.3f um), %s to %s at (%s)" $layer_name [expr {double($distance) / $dbu}] \
      [expr {double($required) / $dbu}] $name $other $at]
    puts $handle $line
    puts "reroute: closest approach to a ruled wire on $line"
  }
  if {[dict size $closest] == 0} {
    puts $handle "none within $reach um"
    puts "reroute: no rerouted wire within $reach um of a ruled wire"
  }
  close $handle
  return $close
}

# REROUTE OF THE CHANGED NETS
# changed:     name and instance of each cell added, resized or moved by the ECO (as eco_legalize gives them)
# prefix:      path prefix of the reports
# extra_nets:  nets whose pins changed through cells that were removed
# Each pass gives the router its guides by a global route of every net that is not held, so the caller starts no
# incremental global route. Only the nets on the changed instances, and the kept nets that a pass finds in
# conflict with them, are routed again. Every other wire is held as special wiring for the route and must come
# back word for word, or the proc fails, as it does on any signal net left without a wire.
#
# Two faults of the held-wire route are handled here.
# The router keeps its own copy of the database from one detailed_route to the next, and updates it only in
# part: a net that was held (special) in one pass and released in the next is still special in that copy, and
# the second pass stopped with DRT-0053. pin_access reads the database afresh, so it runs before each route and
# before each check.
# The router does not judge corner spacing, end-of-line spacing or end-of-line keep-out between a routed wire
# and special wiring, so a pass that it calls clean can break those rules against held wires. After each clean
# pass the held wires are attached again and the router's checker runs over the reroute's extent, as sign-off
# runs it; kept nets that a marker names together with a rerouted net are routed again in the next pass.
#
# Neither the router nor its checker holds a net's non-default spacing against held wiring, so kept nets with a
# rule are held by grown obstructions (hold_rule_spacing). After each clean pass the closest approach of the
# rerouted wires to ruled wires is measured, and a rerouted net that comes closer than the rule is routed again.
proc top_reroute {changed prefix {extra_nets {}} {max_passes 6}} {
  set block [ord::get_db_block]
  set start [clock seconds]

  set routed {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set routed [$net getName] $net
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    dict set routed [$net getName] $net
  }
  set changed_count [dict size $routed]
  set before [wire_signatures]

  dict for {name net} $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # KEPT WIRES OVER THE CHANGED CELLS
  # A kept wire on M1 or M2 that crosses a changed cell meets its pins and obstructions, which the router holds
  # as fixed, so such nets are routed again from the first pass.
  set released [nets_near_cells [dict values $changed] 0 $routed]
  dict for {name net} $released {
    odb::dbWire_destroy [$net getWire]
    dict set routed $name $net
  }
  puts "reroute: [dict size $released] kept nets cross the changed cells on M1 or M2"

  # PASSES
  set violations -1
  set conflicts -1
  set rerouted_again {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set close {}
    set obstructions [hold_rule_spacing $routed]
    set held [hold_wires $routed]
    global_route -congestion_report_file ${prefix}_congestion.rpt
    refresh_router
    set failed [catch {detailed_route -output_drc ${prefix}_route_$pass.rpt -droute_end_iter 12 -verbose 1} message]
    release_rule_spacing $obstructions
    release_wires $held
    if {$failed} {
      error "reroute: pass $pass stopped: $message"
    }
    set violations [detailed_route_num_drvs]

    # Violations of the route that name kept nets release those nets.
    if {$violations > 0} {
      set kept [kept_neighbours [report_markers ${prefix}_route_$pass.rpt] $routed $changed]
      puts "reroute: pass $pass, [dict size $routed] nets routed, $violations router violations, [dict size $kept] kept nets named"
      if {[dict size $kept] == 0} break
      set routed [release_into_route $kept $routed]
      set released [dict merge $released $kept]
      continue
    }

    # CHECK AGAINST THE KEPT WIRES
    refresh_router
    set extent [guide_extent $routed 1.0]
    drt::check_drc -box $extent -output_file ${prefix}_check_$pass.rpt -marker_name reroute_check
    set category [$block findMarkerCategory reroute_check]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    set markers [report_markers ${prefix}_check_$pass.rpt]
    set kept [kept_neighbours $markers $routed $changed]
    set conflicts [dict size $kept]

    # RULE SPACING
    set close [rule_approach $routed ${prefix}_$pass]
    puts "reroute: pass $pass, [dict size $routed] nets routed, 0 router violations,\
      [llength $markers] checker markers in {$extent}, $conflicts kept nets in conflict with rerouted wires,\
      [dict size $close] rerouted nets closer to a ruled wire than its rule"
    if {$conflicts == 0 && [dict size $close] == 0} break
    dict for {name net} $close {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted_again $name $net
    }
    set routed [release_into_route $kept $routed]
    set released [dict merge $released $kept]
  }

  # KEPT WIRES UNCHANGED
  set after [wire_signatures]
  set moved {}
  set compared 0
  dict for {name words} $before {
    if {[dict exists $routed $name]} continue
    incr compared
    if {![dict exists $after $name] || [dict get $after $name] ne $words} {
      lappend moved $name
    }
  }

  set handle [open ${prefix}_nets.txt w]
  dict for {name net} $routed {
    puts $handle "$name [expr {[dict exists $released $name] ? "released" : "changed"}]"
  }
  close $handle
  puts "reroute: [dict size $routed] nets rerouted ($changed_count changed, [dict size $released] kept nets\
    released, [dict size $rerouted_again] routed again for a rule's spacing),\
    [expr {$compared - [llength $moved]}] of $compared kept nets compared and unchanged,\
    $violations router violations, [expr {[clock seconds] - $start}] s"
  if {[llength $moved] > 0} {
    error "reroute: [llength $moved] kept wires changed: [lrange $moved 0 9]"
  }
  if {$violations != 0 || $conflicts != 0 || [dict size $close] != 0} {
    error "reroute: $violations router violations, $conflicts kept nets in conflict and [dict size $close] nets\
      too close to a ruled wire remain after [expr {min($pass, $max_passes)}] passes"
  }
  check_routed
  return [dict size $routed]
}
