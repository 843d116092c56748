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

# REROUTE OF THE TOUCHED NETS
proc eco_reroute {changed congestion_report drc_report} {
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

  # The router can stop with DRT-1231 on a pin of a net that the ECO did not touch, which has no access point
  # left beside the kept wires. The router's messages are kept, the wires of the nets that it names are taken
  # out as well, and the route is run again, at most three times.
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error "ECO reroute stopped (attempt $attempt): $message"
    }
    set freed 0
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO reroute: the router names $pin, whose instance is not in the block"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
      puts "ECO reroute: $pin has no access point; net [$net getName] taken out"
    }
    if {$freed == 0} {
      error "ECO reroute stopped (attempt $attempt): the pins without access point have no wires to take out"
    }
  }
  puts "router violations: [detailed_route_num_drvs]"
}

# SHIFT HOLD BUFFERS
# Each endpoint in a shift-hold list (pin and slack in ps) gets delay buffers in front of it, one for every 10 ps
# it lacks up to the margin. A buffer adds 12 to 15 ps at the fast corner.
proc insert_shift_hold_buffers {list_file margin prefix} {
  set index 0
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    lassign $line pin slack
    set count [expr {int(ceil(($margin - $slack) / 10.0))}]
    if {$count > 8} {
      error "$pin lacks [expr {$margin - $slack}] ps of shift hold, more than delay buffers should mend"
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set net [get_nets -of_objects [get_pins $pin]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $pin] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
  }
  close $handle
  puts "shift hold buffers ($prefix): $index"
  return $index
}
