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

# Clock arrival at each partition's clock pin against the mean arrival at the spine's
# registers, and the insertion delay that the partition's Liberty states, at each corner.
# The partition's registers see the pin arrival plus their own insertion delay.
proc report_partition_clocks {file_name} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set handle [open $file_name w]
  puts $handle [format "%-16s %-7s %9s %9s %9s %9s" partition corner "pin (ps)" "tree (ps)" "sum (ps)" "mean (ps)"]
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set pin [get_pins $inst/core_clk]
    set vertex [lindex [$pin vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    dict for {corner arrival} $arrivals {
      set tree [partition_insertion_delay $corner]
      puts $handle [format "%-16s %-7s %9.1f %9.1f %9.1f %9.1f" $inst $corner [expr {$arrival * 1e12}] $tree \
        [expr {$arrival * 1e12 + $tree}] [expr {[dict get $means $corner] * 1e12}]]
    }
  }
  close $handle
  puts [exec cat $file_name]
}

# The partition's insertion delay in ps at a corner: the middle of the min and max clock
# tree path arcs of its clock pin, rise and fall, in the Liberty that this session read.
proc partition_insertion_delay {corner} {
  global partition_insertion
  if {![info exists partition_insertion($corner)]} {
    set file [expr {$corner eq "slow" ? $::env(PARTITION_LIB_SLOW) : $::env(PARTITION_LIB_FAST)}]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min max} {
      set start [string first "${kind}_clock_tree_path" $text]
      if {$start < 0} {
        error "$file has no ${kind}_clock_tree_path arc"
      }
      set arc [string range $text $start [expr {$start + 400}]]
      foreach table {cell_rise cell_fall} {
        set pattern [format {%s\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.]+)} $table]
        if {![regexp $pattern $arc -> value]} {
          error "$file: no scalar $table in its ${kind}_clock_tree_path arc"
        }
        lappend values $value
      }
    }
    set partition_insertion($corner) [expr {([tcl::mathop::+ {*}$values]) / 4.0}]
  }
  return $partition_insertion($corner)
}
