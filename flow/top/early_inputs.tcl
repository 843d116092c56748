# EARLY PARTITION INPUTS
# Each partition input group has an earliest arrival in its budget (input_ns in the partition's budget file),
# counted from the mean clock arrival at the partition's registers: the clock pin's arrival at FF plus the
# registers' mean latency at the pin's slew (partition_clock in flow/top/reports.tcl). An input pin with a hold
# check in the partition's model that comes earlier than its group's minimum plus the margin is listed, pin and
# its lead over the minimum in ps. The lane_* inputs came 13.3 ps before the mean against a minimum of 12 in the
# flat timing run of run 43, a lead of -1.3 ps.
proc early_input_list {file margin} {
  set groups {}
  set handle [open $::env(ROOT)/signoff/ccb_partition.budgets.toml]
  set record {}
  foreach line [concat [split [read $handle] "\n"] {{[[timing.port]]}}] {
    if {[string trim $line] eq {[[timing.port]]}} {
      if {[dict exists $record name] && [dict exists $record input] && "func" in [dict get $record modes]} {
        lappend groups [list [dict get $record name] [expr {[lindex [dict get $record input] 0] * 1000.0}]]
      }
      set record {modes {}}
    } elseif {[regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      dict set record name $name
    } elseif {[regexp {^\s*modes\s*=\s*\[(.*)\]} $line -> modes]} {
      dict set record modes [string map {\" "" , " "} $modes]
    } elseif {[regexp {^\s*input_ns\s*=\s*\[\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $line -> low high]} {
      dict set record input [list $low $high]
    }
  }
  close $handle
  if {![llength $groups]} {
    error "early inputs: no func input group in the partition's budget file"
  }

  # The clock arrivals are read from a timing update.
  sta::worst_slack_cmd min
  set out [open $file w]
  set listed 0
  set worst ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set mean [lindex [partition_clock $name fast] 3]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[get_property $pin direction] ne "input" || $port in {core_clk scan_en test_mode}} continue
      set minimum ""
      foreach group $groups {
        if {[string match [lindex $group 0] $port]} {
          set minimum [lindex $group 1]
          break
        }
      }
      if {$minimum eq ""} continue
      set arrival ""
      foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {![string is double -strict $time] || abs($time) > 1e6} continue
        if {$arrival eq "" || $time < $arrival} {
          set arrival $time
        }
      }
      if {$arrival eq ""} continue
      # A pin with no hold check in the partition's model leads to no register (reg_wdata[1] to [7], for one).
      set checked 0
      foreach edge {rise fall} {
        set slack [get_property $pin slack_min_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          set checked 1
        }
      }
      if {!$checked} continue
      set lead [expr {$arrival - $mean - $minimum}]
      if {$worst eq "" || $lead < [lindex $worst 0]} {
        set worst [list $lead [get_full_name $pin]]
      }
      if {$lead < $margin} {
        puts $out [format "%s %.1f" [get_full_name $pin] $lead]
        incr listed
      }
    }
  }
  close $out
  puts [format "early inputs: %d partition pins within %.1f ps of their group's earliest arrival; worst %.1f ps at %s" \
    $listed $margin {*}$worst]
  return $listed
}

# The cell that drives each listed pin (at the top, the port buffer of a lane input) takes the RVT cell of the same
# footprint, which is slower, so pins and wires stay as they are. On run 43's global route the worst lane input
# led its minimum by -2.2 ps, and 268 pins led it by less than 1 ps; a port buffer of BUFx4 gave 14 ps at FF.
proc early_input_vt_swap {file} {
  set swapped {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line pin lead
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $swapped [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R target]} continue
    $driver swapMaster [[ord::get_db] findMaster $target]
    dict set swapped [$driver getName] $driver
  }
  close $handle
  puts "early inputs by Vt: [dict size $swapped] drivers swapped to RVT"
  return $swapped
}
