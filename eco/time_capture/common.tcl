# START POSITION OF A NEW CELL
# Each new cell starts at the mean of the placed pins it connects to. Cells that see only other new cells take
# their neighbours' start in the next round.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      if {[[$peer getMaster] isBlock]} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# FILLERS IN A BOX
# Fillers that overlap or touch the box (x0 y0 x1 y1, database units) are taken out and returned as name,
# master, location and orientation.
proc remove_fillers {x0 y0 x1 y1} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    lappend removed [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  return $removed
}

# UNROUTED NETS
# A net that the router was given without guides is left without a wire and no violation, so the route and repair
# stages fail on any signal net of two or more pins that has no wire.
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
