source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/corners.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set stage $::env(CLOCK_PINS_STAGE)
file mkdir $report_dir

foreach file [list $out_dir/$stage.odb $out_dir/$stage.spef] {
  if {![file readable $file]} {
    error "clock pins: $file is missing"
  }
}
read_corner_views
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$stage.spef
}

# The report is written only once every figure is read, so that a failed session leaves none behind.
set lines [list "database $out_dir/$stage.odb, parasitics $out_dir/$stage.spef"]

# PIN NET LOAD
# The load that each clock pin drives, from the extracted net to its root buffers. A net without parasitics
# would read as pin capacitance alone, so it stops the report.
lappend lines [format "%-9s %-6s %10s %10s %10s" net corner "pin (fF)" "wire (fF)" "total (fF)"]
set block [ord::get_db_block]
foreach clock {apb_clk core_clk} {
  set net [get_nets [[[$block findBTerm $clock] getNet] getName]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire <= 0.0} {
      error "clock pins: net [get_full_name $net] has no extracted wire at $corner"
    }
    lappend lines [format "%-9s %-6s %10.2f %10.2f %10.2f" [get_full_name $net] $corner \
      [expr {[$net pin_capacitance $scene max] * 1e15}] $wire [expr {[$net capacitance $scene max] * 1e15}]]
  }
}

# SPINE REGISTER ARRIVAL
# Latency of each register's active edge, midway between early and late, as the port budgets count it. The
# partitions' registers are not among them.
lappend lines ""
lappend lines [format "%-9s %-6s %9s %10s %10s %10s" clock corner registers "mean (ps)" "min (ps)" "max (ps)"]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {apb_clk core_clk} {
  if {![dict exists $latencies $clock]} {
    error "clock pins: $clock reaches no spine register"
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $times $corner]} {
      error "clock pins: no $clock arrival at $corner"
    }
    set values [dict get $times $corner]
    lappend lines [format "%-9s %-6s %9d %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}
set handle [open $report_dir/${stage}_clock_pins.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
