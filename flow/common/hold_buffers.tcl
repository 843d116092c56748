# Delay buffers in front of hold endpoints, shared by the top's global route and ECO stages.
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
