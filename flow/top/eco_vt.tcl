# HOLD BY THRESHOLD VOLTAGE
# The partition's procedures (flow/common/eco_vt.tcl) stay as released. At the top a hold path under the margin can
# start or end at a port, which has no instance to swap, so these versions pass over ports.
# A hold miss whose launching register has setup slack to spare is mended by giving that register the RVT cell of
# the same footprint, which is slower from clock to output. The pins and wires stay where they are, so nothing is
# routed again. Returns the swapped instances.
proc eco_hold_vt_swap {hold_margin setup_reserve} {
  set starts {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
    lappend starts [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set swapped {}
  foreach item $starts {
    lassign $item start end slack
    if {[catch {get_pins $start}] || [get_ports -quiet $start] ne ""} continue
    set name [string range $start 0 [expr {[string last / $start] - 1}]]
    if {[dict exists $swapped $name]} continue
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R target]} continue
    set setup [get_property [get_pins $start] slack_max]
    if {$setup < $setup_reserve} continue
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set swapped $name $inst
    puts [format "hold by Vt: %s to %s (hold %.1f ps at %s, setup slack %.1f ps)" $name $target $slack $end $setup]
  }
  puts "hold by Vt: [dict size $swapped] registers swapped"
  return $swapped
}

# HOLD BY THRESHOLD VOLTAGE ON THE DATA PATH
# A hold miss left after the register swaps is mended by giving the combinational cells on its data path the RVT cell
# of the same footprint, where the cell's output keeps the setup reserve. On run 47's routed top the last six func
# endpoints under 2 ps of hold (worst -0.7 ps, from the lane 7 taps of row 0 into north station 19) each had one
# INVx1 between the two registers; their swaps give +2.1 ps with no new cell and no new wire, where five delay
# buffers needed a reroute beside held wires that sign-off found spacing markers in (run 50). The cells are
# gathered from every path first and swapped afterwards, since a swap under a live path's points stopped
# OpenROAD with signal 11. Returns the swapped instances.
proc eco_hold_path_vt_swap {hold_margin setup_reserve} {
  set outputs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[get_ports -quiet $name] ne ""} continue
      if {![dict exists $outputs $name]} {
        dict set outputs $name [list $slack $end]
      }
    }
  }
  set swapped {}
  dict for {name item} $outputs {
    lassign $item slack end
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $swapped [$inst getName]] || [[$inst getMaster] isSequential]} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R target]} continue
    set setup [get_property $pin slack_max]
    if {$setup < $setup_reserve} continue
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set swapped [$inst getName] $inst
    puts [format "hold by Vt on the path: %s %s to %s (hold %.1f ps at %s, setup slack %.1f ps)" \
      [$inst getName] $master $target $slack $end $setup]
  }
  puts "hold by Vt on the path: [dict size $swapped] cells swapped"
  return $swapped
}
