# Scan flops are the SDF* cells that swap_scan_flops put in. SI and QN are their chain pins.
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach pin [get_pins -quiet */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    if {[get_full_name $clocks] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine over horizontal strips, so that each flop is followed by a near neighbour.
proc scan_order_by_location {flops strip_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A constant that used to drive a scan output is left without loads. Remove it, and its tie cell when that is idle too.
proc scan_remove_idle_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_idle_driver $input
    }
  }
}

# Stitch the flops of one clock into chains of equal length (within one flop), each from its scan input port to its
# scan output port. Instances that match keep_off_end never come last, so no chain ends on a synchronizer's first stage.
proc stitch_scan_chains {clock in_ports out_ports {keep_off_end {}} {strip_height 2.16}} {
  set block [ord::get_db_block]
  set count [llength $in_ports]
  if {$count == 0 || $count != [llength $out_ports]} {
    error "scan: [llength $in_ports] scan inputs against [llength $out_ports] scan outputs"
  }
  set flops [scan_order_by_location [scan_flops_of_clock $clock] $strip_height]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total flops on $clock cannot fill $count chains"
  }

  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # End of chain
    set last [expr {$length - 1}]
    while {$last > 0} {
      set name [[lindex $members $last] getName]
      set barred 0
      foreach pattern $keep_off_end {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {!$barred} break
      incr last -1
    }
    if {$last != $length - 1} {
      set moved [lindex $members $last]
      set members [concat [lreplace $members $last $last] [list $moved]]
    }

    # Scan input
    set in_term [$block findBTerm [lindex $in_ports $chain]]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [lindex $in_ports $chain]]
      $in_term connect $in_net
    }
    set previous $in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
    }

    # Scan output
    set out_term [$block findBTerm [lindex $out_ports $chain]]
    set old_net [$out_term getNet]
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      scan_remove_idle_driver $old_net
    }
    puts "scan: chain $chain on $clock, $length flops, [lindex $in_ports $chain] to [lindex $out_ports $chain]"
  }
  return $total
}

# Follow a chain net through buffers and inverters to the next SI pin or scan output port.
# Returns {kind object inversions}, kind being flop or port.
proc scan_next_stage {net inversions out_ports} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $out_ports} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set step [expr {$kind eq "INV" ? 1 : 0}]
      set found [concat $found [scan_next_stage [$output getNet] [expr {$inversions + $step}] $out_ports]]
    }
  }
  return $found
}

# The chain order report for the shift simulation. A flop is inverted when the value it stores is the complement of
# the bit that entered at the scan input: each SDF flop passes its QN on, so polarity flips at every stage.
proc report_scan_chains {in_ports out_ports file_name} {
  set block [ord::get_db_block]
  set handle [open $file_name w]
  puts $handle [format "%-5s %-8s %-9s %s" chain position inverted instance]
  set total 0
  for {set chain 0} {$chain < [llength $in_ports]} {incr chain} {
    set net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set inversions 0
    set position 0
    while 1 {
      set next [scan_next_stage $net $inversions $out_ports]
      if {[llength $next] != 1} {
        close $handle
        error "scan: chain $chain reaches [llength $next] scan stages after position $position: [lmap item $next {list [lindex $item 0] [[lindex $item 1] getName] [lindex $item 2]}]"
      }
      lassign [lindex $next 0] kind object inversions
      if {$kind eq "port"} break
      puts $handle [format "%-5d %-8d %-9s %s" $chain $position [expr {$inversions % 2 ? "yes" : "no"}] [string map {\\ ""} [$object getName]]]
      incr position
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
    if {[$object getName] ne [lindex $out_ports $chain]} {
      close $handle
      error "scan: chain $chain ends at [$object getName], not [lindex $out_ports $chain]"
    }
    puts $handle [format "%-5d %-8s %-9s %s" $chain end [expr {$inversions % 2 ? "yes" : "no"}] [$object getName]]
    puts "scan: chain $chain traced, $position flops, output [expr {$inversions % 2 ? "inverted" : "true"}]"
    incr total $position
  }
  close $handle
  return $total
}
