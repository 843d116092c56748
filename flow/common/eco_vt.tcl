# HOLD BY THRESHOLD VOLTAGE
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
    if {[catch {get_pins $start}]} continue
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
