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

# REROUTE OF THE CHANGED NETS
# changed:     name and instance of each cell added, resized or moved by the ECO (as eco_legalize gives them)
# prefix:      path prefix of the reports
# extra_nets:  nets whose pins changed through cells that were removed
# Each pass gives the router its guides by a global route of every net that is not held; no incremental global
# route is needed before the edit. Only the nets on the changed instances, and the kept nets that a pass finds in
# conflict with them, are routed again. Every other wire is held as special wiring
# for the route and must come back word for word, or the proc fails.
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
proc capture_reroute {changed prefix {extra_nets {}} {max_passes 6}} {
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
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set held [hold_wires $routed]
    global_route -congestion_report_file ${prefix}_congestion.rpt
    refresh_router
    set failed [catch {detailed_route -output_drc ${prefix}_route_$pass.rpt -droute_end_iter 12 -verbose 1} message]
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
    drt::check_drc -box $extent -output_file ${prefix}_check_$pass.rpt -marker_name capture_check
    set category [$block findMarkerCategory capture_check]
    if {$category ne "NULL"} {
      odb::dbMarkerCategory_destroy $category
    }
    set markers [report_markers ${prefix}_check_$pass.rpt]
    set kept [kept_neighbours $markers $routed $changed]
    set conflicts [dict size $kept]
    puts "reroute: pass $pass, [dict size $routed] nets routed, 0 router violations,\
      [llength $markers] checker markers in {$extent}, $conflicts kept nets in conflict with rerouted wires"
    if {$conflicts == 0} break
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
    released), [expr {$compared - [llength $moved]}] of $compared kept routed nets compared and unchanged,\
    $violations router violations, [expr {[clock seconds] - $start}] s"
  if {[llength $moved] > 0} {
    error "reroute: [llength $moved] kept wires changed: [lrange $moved 0 9]"
  }
  if {$violations != 0 || $conflicts != 0} {
    error "reroute: $violations router violations and $conflicts kept nets in conflict remain after [expr {min($pass, $max_passes)}] passes"
  }
  return [dict size $routed]
}
