# Setup at SS, hold at FF, worst paths and the cell count, for one stage.
proc write_stage_summary {stage report_dir} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${stage}_hold.rpt

  set handle [open $report_dir/${stage}_summary.rpt w]
  puts $handle "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $handle "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $handle "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $handle "hold TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $handle "spine cells $cells, cell area [format %.0f $area] um2 (taps and fill left out)"
  close $handle
  puts [exec cat $report_dir/${stage}_summary.rpt]
}

# PARTITION REGISTER ARRIVAL
# A partition's registers see its clock pin's arrival plus their mean latency from that pin. The latency comes
# from partition_latency.txt, which flow/top/partition_latency.tcl writes from the partition's own netlist and
# extraction against the slew at the pin, so it counts from the same register mean as the port budgets.
proc partition_latency {corner slew} {
  global partition_latency_points
  if {![info exists partition_latency_points]} {
    set file $::env(OUT_DIR)/partition_latency.txt
    if {![file readable $file]} {
      error "partition latency: no table $file"
    }
    set partition_latency_points {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      lassign $line table_corner table_slew latency count
      if {[llength $line] != 4 || $table_corner ni {slow fast} || ![string is double -strict $table_slew] ||
          ![string is double -strict $latency] || ![string is integer -strict $count] || $count < 1} {
        error "partition latency: $file has a line that is not corner, slew, latency and count: '$line'"
      }
      dict lappend partition_latency_points $table_corner [list $table_slew $latency]
    }
    close $handle
    foreach table_corner {slow fast} {
      if {![dict exists $partition_latency_points $table_corner] ||
          [llength [dict get $partition_latency_points $table_corner]] < 2} {
        error "partition latency: $file has fewer than two points at $table_corner"
      }
      dict set partition_latency_points $table_corner \
        [lsort -real -index 0 [dict get $partition_latency_points $table_corner]]
    }
  }

  set points [dict get $partition_latency_points $corner]
  set first [lindex $points 0 0]
  set last [lindex $points end 0]
  if {$slew < $first || $slew > $last} {
    error [format "partition latency: pin slew %.1f ps at %s lies outside the table's %.1f to %.1f ps" \
      $slew $corner $first $last]
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_slew low_latency
    lassign $high high_slew high_latency
    if {$slew <= $high_slew} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
  }
}

# Pin arrival, pin slew, latency from the pin and register arrival of one partition at a corner, in ps.
proc partition_clock {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name/core_clk] vertices] 0]
  set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
  set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
  set slew [expr {[sta::time_ui_sta $text] * 1e12}]
  set latency [partition_latency $corner $slew]
  list $arrival $slew $latency [expr {$arrival + $latency}]
}

proc partition_names {} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
}

# Mean register arrival of the partitions and of the spine at each corner, and the spine's offset against the
# partitions, in ps: {corner {partitions P spine S offset O}}.
proc clock_balance {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    error "clock balance: core_clk is not propagated or reaches no spine register"
  }
  set names [partition_names]
  set found {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [partition_clock $name $corner] 3]}]
    }
    set partitions [expr {$sum / [llength $names]}]
    set spine [expr {[dict get $means $corner] * 1e12}]
    dict set found $corner [dict create partitions $partitions spine $spine offset [expr {$spine - $partitions}]]
  }
  return $found
}

# Each partition's clock pin and registers against the mean arrival at the spine's registers.
proc report_partition_clocks {file_name} {
  set balance [clock_balance]
  set handle [open $file_name w]
  puts $handle [format "%-16s %-7s %9s %9s %12s %15s" partition corner "pin (ps)" "slew (ps)" "latency (ps)" "registers (ps)"]
  foreach name [partition_names] {
    foreach corner {slow fast} {
      puts $handle [format "%-16s %-7s %9.1f %9.1f %12.1f %15.1f" $name $corner {*}[partition_clock $name $corner]]
    }
  }
  dict for {corner figures} $balance {
    puts $handle [format "%s: partition registers %.1f ps, spine registers %.1f ps, spine offset %+.1f ps" $corner \
      [dict get $figures partitions] [dict get $figures spine] [dict get $figures offset]]
  }
  close $handle
  puts [exec cat $file_name]
}
