# CLOCK DRIVERS MOVED TO THEIR SINKS
# A leaf buffer that the tree builder left across an SRAM from its registers gives them a slow edge. The driver
# of each named clock net keeps its master, so the tree keeps its levels, and is moved to the centre of its
# sinks; legalization then finds it a site. The moved buffers are returned for legalization and rerouting.
proc eco_move_clock_drivers {nets} {
  set block [ord::get_db_block]
  set moved {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock ECO: net $name is not in the block"
    }
    set driver ""
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$driver eq "" || $sinks == 0} {
      error "clock ECO: net $name has no driving instance or no sink"
    }
    set master [$driver getMaster]
    set from [$driver getLocation]
    set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
    set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    $driver setLocation $x $y
    dict set moved [$driver getName] $driver
    puts "clock ECO: [$driver getName] ([$master getName], $sinks sinks) moved from $from to $x $y"
  }
  return $moved
}

# The ECO times its repair at the slow and fast corners, and the clock slew limit stands at the typical one, so the
# typical libraries are loaded as a third corner.
proc read_corner_libraries_with_typical {} {
  global slow_corner fast_corner sram_lib
  define_corners slow fast typical
  foreach {corner kit_corner} [list slow $slow_corner fast $fast_corner typical TT] {
    foreach vt {LVT RVT SLVT} {
      foreach lib [kit_libs $kit_corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $sram_lib
  }
}

# The leaf clock nets with a sink pin whose slew at the corner exceeds limit_ps, with that worst slew.
proc eco_slow_clock_leaves {corner limit_ps} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![string match "clknet_*__leaf_*" $name]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      sta::with_output_to_variable report [list report_slews $pin -corner $corner]
      # One line: the pin, then the rise and fall slews, each as min:max.
      if {![regexp {\^ +([-0-9.]+):([-0-9.]+) +v +([-0-9.]+):([-0-9.]+)} $report match rise_min rise_max fall_min fall_max]} {
        error "clock ECO: no slew read for [$iterm getName]: $report"
      }
      set worst [expr {max($worst, $rise_max, $fall_max)}]
    }
    if {$worst > $limit_ps} {
      puts [format "clock ECO: leaf %s reaches %.1f ps of slew at %s" $name $worst $corner]
      lappend slow $name
    }
  }
  return $slow
}
