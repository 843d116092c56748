# Every supply pin of every instance must be on a net.
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are on no net"
  }
}

# Each supply net must be one connected grid that reaches every placed cell.
proc check_grid {} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Every macro must lie inside the core, on the manufacturing grid, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "[$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value $corners {
      if {$value % $grid != 0} {
        error "[$inst getName] is off the manufacturing grid"
      }
    }
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    foreach other $boxes {
      lassign $other a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "[$inst getName] overlaps another macro"
      }
    }
    lappend boxes $corners
  }
}

# No clock, port or timing endpoint may be left without a constraint.
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "the constraints leave clocks, ports or endpoints unchecked"
  }
}
