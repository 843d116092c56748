# EARLY PARTITION INPUTS
# Each partition input group has an earliest arrival in its budget (input_ns in the partition's budget file),
# counted from the mean clock arrival at the partition's registers (flow/top/port_budgets.tcl). An input pin with
# a hold check in the partition's model that comes earlier than its group's minimum plus the margin is listed, pin
# and its lead over the minimum and its late figure's room under the maximum, in ps. The lane_* inputs, launched
# at core_clk ports, are counted from the reference registers that sign-off takes at FF and SS.
proc early_input_list {file margin} {
  set figures [port_budget_figures [port_budget_groups] {lane_*} [signoff_reference_shift]]
  set out [open $file w]
  set listed 0
  set worst ""
  foreach figure $figures {
    lassign $figure pin group direction low high early late
    if {$direction ne "input"} continue
    set lead [expr {$early - $low}]
    if {$worst eq "" || $lead < [lindex $worst 0]} {
      set worst [list $lead $pin]
    }
    if {$lead < $margin} {
      puts $out [format "%s %.1f %.1f" $pin $lead [expr {$high - $late}]]
      incr listed
    }
  }
  close $out
  if {$worst eq ""} {
    error "early inputs: no timed partition input"
  }
  puts [format "early inputs: %d partition pins within %.1f ps of their group's earliest arrival; worst %.1f ps at %s" \
    $listed $margin {*}$worst]
  return $listed
}

# The cell that drives each listed pin (at the top, the port buffer of a lane input) takes the RVT cell of the same
# footprint, which is slower, so pins and wires stay as they are. On run 43's global route the worst lane input
# led its minimum by -2.2 ps, and 268 pins led it by less than 1 ps; a port buffer of BUFx4 gave 14 ps at FF.
# A pin whose late figure has less than 10 ps of room keeps its driver, since the swap delays it at SS as well.
proc early_input_vt_swap {file} {
  set swapped {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line pin lead room
    if {$room < 10.0} continue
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
