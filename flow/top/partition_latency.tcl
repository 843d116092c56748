source $::env(ROOT)/flow/common/settings.tcl

set corner $::env(LATENCY_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set spef [expr {$corner eq "slow" ? $::env(PARTITION_SPEF_SLOW) : $::env(PARTITION_SPEF_FAST)}]
foreach file [list $::env(PARTITION_NETLIST) $spef $::env(PARTITION_SDC)] {
  if {![file readable $file]} {
    error "partition latency: input $file is missing"
  }
}

# PARTITION VIEWS
# The partition alone, as its hand-off netlist and extraction at this corner, with no driving cell on its pins.
read_timing_libraries $kit_corner
read_verilog $::env(PARTITION_NETLIST)
link_design ccb_partition
read_spef $spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(PARTITION_SDC)

# MEAN REGISTER LATENCY AGAINST PIN SLEW
# The latency of each register is the sign-off helper's, midway between early and late, so that the table counts
# from the same mean as the port budgets.
set slews {}
for {set slew 10.0} {$slew <= 120.0} {set slew [expr {$slew + 5.0}]} {
  lappend slews $slew
}
set handle [open $::env(LATENCY_TABLE) w]
foreach slew $slews {
  set_input_transition $slew [get_ports core_clk]
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies core_clk]} {
    error "partition latency: core_clk reaches no register"
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies core_clk] {
    if {[dict size $corners] != 1} {
      error "partition latency: more than one corner in this session"
    }
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
  puts $handle [format "%s %.1f %.3f %d" $corner $slew [expr {$sum / $count * 1e12}] $count]
}
close $handle
puts [exec cat $::env(LATENCY_TABLE)]
