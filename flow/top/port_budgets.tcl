# PARTITION PORT BUDGETS AT THE TOP
# The partition's port budgets (signoff/ccb_partition.budgets.toml) count each port's arrival or required time from
# the mean clock arrival at the partition's registers: the clock pin's arrival plus the registers' mean latency at
# the pin's slew (partition_clock in flow/top/reports.tcl). The procedures here read those figures at the partition
# pins in a top session, as the budget table of the flat timing counts them (scripts/flat_timing/budget_table.py),
# and give the lane inputs and the fabric outputs delay buffers where their early figure at FF falls short.

# The budget file's func groups: {name direction low high}, in ps.
proc port_budget_groups {} {
  set groups {}
  set handle [open $::env(ROOT)/signoff/ccb_partition.budgets.toml]
  set record {}
  foreach line [concat [split [read $handle] "\n"] {{[[timing.port]]}}] {
    if {[string trim $line] eq {[[timing.port]]}} {
      if {[dict exists $record name] && "func" in [dict get $record modes]} {
        foreach direction {input output} {
          if {[dict exists $record $direction]} {
            lappend groups [list [dict get $record name] $direction {*}[lmap value [dict get $record $direction] \
              {expr {$value * 1000.0}}]]
          }
        }
      }
      set record {modes {}}
    } elseif {[regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      dict set record name $name
    } elseif {[regexp {^\s*modes\s*=\s*\[(.*)\]} $line -> modes]} {
      dict set record modes [string map {\" "" , " "} $modes]
    } elseif {[regexp {^\s*(input|output)_ns\s*=\s*\[\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $line -> direction low high]} {
      dict set record $direction [list $low $high]
    }
  }
  close $handle
  if {![llength $groups]} {
    error "port budgets: no func group in the partition's budget file"
  }
  return $groups
}

# SIGN-OFF'S REFERENCE REGISTER
# The top's SDC counts its core_clk port delays from the spine register nearest the spine's mean clock arrival
# (at_mean_arrival), chosen when the SDC is read. Sign-off reads the parasitics first and one corner per session,
# and takes the register nearest that corner's mean. A flow session reads the SDC before its parasitics, and both
# corners, so its register is another one: at SS on the final extraction of run 76, row_time_count[56] with a late
# arrival of 504.7 ps against 529.6 ps for sign-off's. The result is {corner ps}: what to add to an arrival launched
# at a core_clk port in this session to count it from sign-off's reference register. The session's register is the
# one that the SDC took, which at_mean_arrival records; it is not chosen again here.
proc signoff_reference_shift {} {
  set taken [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $taken] != 1} {
    error "port budgets: the SDC took [llength $taken] reference registers for core_clk, not one"
  }
  set session $::clock_arrival::chosen([lindex $taken 0])
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    error "port budgets: core_clk is not propagated or reaches no spine register"
  }
  set session_times [dict get [::clock_arrival::at_vertex [lindex [$session vertices] 0] rise 1] core_clk]
  set shift {}
  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] \
        [dict get $rising $name $corner]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
    set delta [expr {($time - [dict get $session_times $corner]) * 1e12}]
    dict set shift $corner $delta
    puts [format "port budgets: at %s sign-off counts core_clk port delays from %s (%.1f ps), this session from %s (%.1f ps)" \
      $corner $label [expr {$time * 1e12}] [sta::get_full_name $session] \
      [expr {[dict get $session_times $corner] * 1e12}]]
  }
  return $shift
}

# FIGURES
# One line per timed partition pin of a group: {pin group direction low high early late}, early at FF and late at
# SS, in ps, as the budget table counts them (an input's arrival less the mean; an output's required time turned
# into the output delay that it allows). Inputs of the groups named in port_groups are launched at core_clk ports
# and take the reference shift.
proc port_budget_figures {groups port_groups shift} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set period 941.0
  set setup_uncertainty 30.0
  set hold_uncertainty 8.0
  set figures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set mean_fast [lindex [partition_clock $name fast] 3]
    set mean_slow [lindex [partition_clock $name slow] 3]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {core_clk scan_en test_mode}} continue
      set direction [get_property $pin direction]
      set group ""
      foreach entry $groups {
        if {[lindex $entry 1] eq $direction && [string match [lindex $entry 0] $port]} {
          set group $entry
          break
        }
      }
      if {$group eq ""} continue
      lassign $group group_name - low high
      set early ""
      set late ""
      foreach edge {rise fall} {
        set arrival_min [get_property $pin arrival_min_$edge]
        set arrival_max [get_property $pin arrival_max_$edge]
        set slack_min [get_property $pin slack_min_$edge]
        set slack_max [get_property $pin slack_max_$edge]
        if {$direction eq "input"} {
          if {[timed $arrival_min] && [timed $slack_min]} {
            set figure [expr {$arrival_min - $mean_fast}]
            if {$early eq "" || $figure < $early} { set early $figure }
          }
          if {[timed $arrival_max] && [timed $slack_max]} {
            set figure [expr {$arrival_max - $mean_slow}]
            if {$late eq "" || $figure > $late} { set late $figure }
          }
        } else {
          if {[timed $arrival_min] && [timed $slack_min]} {
            set figure [expr {$mean_fast + $hold_uncertainty - ($arrival_min - $slack_min)}]
            if {$early eq "" || $figure < $early} { set early $figure }
          }
          if {[timed $arrival_max] && [timed $slack_max]} {
            set figure [expr {$period - $setup_uncertainty + $mean_slow - ($arrival_max + $slack_max)}]
            if {$late eq "" || $figure > $late} { set late $figure }
          }
        }
      }
      if {$early eq "" || $late eq ""} continue
      if {$direction eq "input" && $group_name in $port_groups} {
        set early [expr {$early + [dict get $shift fast]}]
        set late [expr {$late + [dict get $shift slow]}]
      }
      lappend figures [list [get_full_name $pin] $group_name $direction $low $high $early $late]
    }
  }
  return $figures
}

# The later of a pin's rise and fall arrival, at the latest corner, in ps; empty where the pin is not timed.
proc latest_arrival {pin} {
  set times [lmap edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    expr {[timed $time] ? $time : [continue]}
  }]
  expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The worst early and late figure of each group, one line each, into a report.
proc report_port_budgets {figures file} {
  set worst {}
  foreach figure $figures {
    lassign $figure pin group direction low high early late
    set key "$group $direction"
    if {![dict exists $worst $key]} {
      dict set worst $key [list $low $high $early $pin $late $pin]
      continue
    }
    lassign [dict get $worst $key] - - worst_early early_pin worst_late late_pin
    if {$early < $worst_early} { set worst_early $early; set early_pin $pin }
    if {$late > $worst_late} { set worst_late $late; set late_pin $pin }
    dict set worst $key [list $low $high $worst_early $early_pin $worst_late $late_pin]
  }
  set handle [open $file w]
  puts $handle [format "%-20s %8s %8s %8s %8s  %s" group low early high late "earliest pin / latest pin"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] low high early early_pin late late_pin
    puts $handle [format "%-20s %8.1f %8.1f %8.1f %8.1f  %s / %s" $key $low $early $high $late $early_pin $late_pin]
  }
  close $handle
  puts [exec cat $file]
}

# DELAY FOR EARLY FIGURES
# Each pin of the named groups whose early figure at FF lies less than margin above its group's minimum gets one
# buffer of the given cell for every fast ps (its delay at FF) that it lacks, as long as the late figure at SS keeps
# late_margin under the group's maximum after slow ps (its delay at SS) per buffer. An input's buffers go in front
# of the partition pin, an output's between the partition pin and its loads, placed at the driver's pin so that the
# wire keeps its length. The buffers are marked dont_touch, so that the stage's own repair keeps them; the caller
# clears the mark when it is done. Returns {pin count} of the buffered pins. Pins that the late figure holds back
# are listed in the report.
proc port_budget_delays {figures group_names margin late_margin cell fast slow prefix report} {
  global port_budget_index
  if {![info exists port_budget_index]} {
    set port_budget_index 0
  }
  set buffered {}
  set stopped 0
  set handle [open $report a]
  foreach figure $figures {
    lassign $figure pin group direction low high early late
    if {$group ni $group_names} continue
    set lack [expr {$low + $margin - $early}]
    if {$lack <= 0} continue
    set count [expr {int(ceil($lack / $fast))}]
    set room [expr {int(floor(($high - $late_margin - $late) / $slow))}]
    if {$room < $count} {
      puts $handle [format "%s %s: early %.1f ps lacks %.1f ps, late %.1f ps leaves room for %d of %d buffers" \
        $prefix $pin $early $lack $late [expr {max($room, 0)}] $count]
      incr stopped
      set count [expr {max($room, 0)}]
    }
    if {$count < 1} continue
    set sta_pin [get_pins $pin]
    set net [[sta::sta_to_db_pin $sta_pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads {}
    if {$direction eq "input"} {
      set loads [list $sta_pin]
    } else {
      foreach load [get_pins -of_objects [get_nets -of_objects $sta_pin]] {
        if {[get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
    if {!$found} {
      error "port budgets: $pin has no driver location"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set where [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set current [get_nets -of_objects [get_pins [lindex $loads 0]]]
      set inst_name ${prefix}_$port_budget_index
      insert_buffer -buffer_cell $cell -net [get_full_name $current] -load_pins $loads \
        -location $where -buffer_name $inst_name -net_name ${prefix}_net_$port_budget_index
      set_dont_touch [get_cells $inst_name]
      incr port_budget_index
    }
    lappend buffered $pin $count
  }
  close $handle
  set cells [tcl::mathop::+ 0 {*}[dict values $buffered]]
  puts "port budget delays ($prefix): [dict size $buffered] pins, $cells buffers, $stopped pins held back by their late figure"
  return $buffered
}

# STRENGTH FOR LATE FIGURES
# Each input pin of the named groups whose late figure at SS comes within late_margin of its group's maximum has
# the combinational cells in front of it, back to the launching register or port, taken through: a buffer or an
# inverter with more than 40 ps of delay takes the next size of its family that at least doubles its drive, in the
# same threshold voltage. Such a path is the row stations' core_reset, whose inverter and last buffer took about
# 100 ps each at SS on the tree stage's estimate of the rebuilt top. Returns the resized instances.
proc port_budget_late_repair {figures group_names late_margin} {
  set sizes {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {2 3 4 5 6 8 11 13}}
  set resized {}
  foreach figure $figures {
    lassign $figure pin group direction low high early late
    if {$group ni $group_names || $direction ne "input" || $late <= $high - $late_margin} continue
    set current [get_pins $pin]
    while 1 {
      set driver ""
      foreach other [get_pins -of_objects [get_nets -of_objects $current]] {
        if {[get_property $other direction] eq "output"} {
          set driver $other
        }
      }
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> family size vt]} break
      set worst ""
      set worst_arrival ""
      foreach in [get_pins -of_objects $cell] {
        if {[get_property $in direction] ne "input"} continue
        set arrival [latest_arrival $in]
        if {$arrival ne "" && ($worst eq "" || $arrival > $worst_arrival)} {
          set worst $in
          set worst_arrival $arrival
        }
      }
      if {$worst eq ""} break
      set name [get_full_name $cell]
      set delay [expr {[latest_arrival $driver] - $worst_arrival}]
      if {$delay > 40.0 && ![dict exists $resized $name]} {
        set drive [string trimright $size f]
        set target ""
        foreach step [dict get $sizes $family] {
          if {[string trimright $step f] >= 2 * $drive} {
            set target [[ord::get_db] findMaster ${family}x${step}_ASAP7_75t_$vt]
            if {$target ne "NULL"} break
            set target ""
          }
        }
        if {$target ne ""} {
          [sta::sta_to_db_inst $cell] swapMaster $target
          dict set resized $name [list $master [$target getName] $delay $pin]
        }
      }
      set current $worst
    }
  }
  dict for {name entry} $resized {
    puts [format "port budget late repair: %s %s to %s (%.1f ps at SS), in front of %s" $name {*}$entry]
  }
  puts "port budget late repair: [dict size $resized] cells resized"
  return $resized
}
