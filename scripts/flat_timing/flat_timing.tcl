source $::env(ROOT)/flow/common/settings.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition_from $::env(FLAT_PARTITION_FROM)
set top_from $::env(FLAT_TOP_FROM)
set final [expr {$partition_from eq "final" && $top_from eq "final"}]
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# INPUT FILES
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$::env(ROOT)/sdc/kearsarge_ccb_$mode.sdc"}]
set group_file $::env(FLAT_PORT_GROUPS)
set reference_file $::env(FLAT_REFERENCE)
foreach file [list $partition_netlist $partition_spef $top_netlist $top_spef $sdc_file $group_file $reference_file] {
  if {![file readable $file]} {
    error "flat timing: input $file is missing"
  }
}

# LIBRARIES
# One corner in this session, so that generated views and latencies never mix corners.
read_timing_libraries [dict get {slow SS fast FF} $corner]

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design kearsarge_ccb

# Taps and fillers have no Liberty and link as empty black boxes. Any other cell without a view fails the run.
set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
  set master [get_property $instance ref_name]
  if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    lappend unbound "[get_full_name $instance] ($master)"
  }
}
if {[llength $unbound] > 0} {
  error "flat timing: [llength $unbound] cells have no Liberty view, first [lindex $unbound 0]"
}

set partitions [lsort [lmap instance [get_cells -filter "ref_name == ccb_partition" *] {get_full_name $instance}]]
set expected {u_partition_e0 u_partition_e1 u_partition_e2 u_partition_e3 u_partition_w0 u_partition_w1 u_partition_w2 u_partition_w3}
if {$partitions ne $expected} {
  error "flat timing: partition instances are {$partitions}, expected {$expected}"
}

# CLOCK TREE
# A top checkpoint from before its clock tree drives every spine register from the clock port's own net.
# Its clocks are then timed ideal, in both levels, and the run says so.
set port_sinks 0
foreach pin [get_pins -of_objects [get_nets core_clk]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
    incr port_sinks
  }
}
set propagated [expr {$port_sinks <= 8}]
if {!$propagated && $top_from eq "final"} {
  error "flat timing: core_clk drives $port_sinks pins straight from its port, so the top has no clock tree"
}
set ::clock_tree_built $propagated

# REFERENCE REGISTERS
# The top's SDC counts the port delays of each clock from the register nearest its mean arrival (at_mean_arrival).
# In this session that register would be chosen among the partitions' registers as well, so each clock takes
# instead the spine register that a session of the top alone chose for this mode and corner (reference.tcl).
set handle [open $reference_file]
set reference_lines [split [string trim [read $handle]] "\n"]
close $handle
set references {}
foreach line $reference_lines {
  if {[llength $line] != 2} {
    error "flat timing: reference line not understood: $line"
  }
  lassign $line clock name
  if {($name eq "none") == $propagated} {
    error "flat timing: the reference of $clock ($name) and this session differ on whether the top has a clock tree"
  }
  if {$name eq "none"} {
    dict set references $clock none
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "flat timing: the reference register of $clock, $name, is not in the flat netlist"
  }
  set cell [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]] \
    || [lindex [split [get_full_name $cell] /] 0] in $partitions} {
    error "flat timing: the reference register of $clock, $name, is not a spine register"
  }
  dict set references $clock $pin
}

# PARASITICS
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# CONSTRAINTS
proc top_reference {clock} {
  global references references_taken
  set name [get_name [get_clocks $clock]]
  if {![dict exists $references $name]} {
    error "flat timing: no reference register for $name"
  }
  set pin [dict get $references $name]
  dict set references_taken $name 1
  if {$pin eq "none"} {
    return [list -clock $name]
  }
  return [list -clock $name -reference_pin $pin]
}

# The SDC sources the sign-off command's sdc.tcl, which defines at_mean_arrival, so it is replaced each time that
# file has been sourced.
proc take_top_reference {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      top_reference $clock
    }
  }
}

set references_taken {}
trace add execution source leave take_top_reference
read_sdc $sdc_file
trace remove execution source leave take_top_reference
foreach clock [dict keys $references] {
  if {![dict exists $references_taken $clock]} {
    error "flat timing: the SDC took no reference register for $clock"
  }
}
set reference_names [dict map {clock pin} $references {
  expr {$pin eq "none" ? "none" : [get_full_name $pin]}
}]
dict for {clock name} $reference_names {
  puts "flat timing: $clock port delays count from $name"
}

if {$propagated} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, which leaves every gated register
# unclocked in shift. The gates' own SE pins are held at 0 instead, so the clock passes as it does in shift.
if {$mode eq "shift"} {
  set gate_pins {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    lappend gate_pins [get_pins [get_full_name $gate]/SE]
  }
  set_case_analysis 0 $gate_pins
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# ANNOTATION
# A driver whose net has a load must be annotated in full. The report lists each driver one space in, and
# below a partly annotated one the loads that its parasitics lack, two spaces in.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] \
  || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: the parasitic annotation report has no driver counts"
}
set names {}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  } elseif {$line ne "" && ![regexp {^  \S+$} $line] && ![regexp {^Found \d+ } $line]} {
    error "flat timing: parasitic annotation line not understood: $line"
  }
}
if {[llength $names] != $listed + $partial} {
  error "flat timing: the parasitic annotation report lists [llength $names] drivers for [expr {$listed + $partial}]"
}

set unannotated 0
foreach name $names {
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] == 0 || $net eq "NULL"} continue
  if {[llength [leaf_pins $net input]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0 && $final} {
  error "flat timing: $unannotated driven nets lack parasitics"
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/hold.rpt

sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set handle [open $out_dir/check_setup.rpt w]
puts $handle $text
close $handle
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
set unclocked 0
regexp {There are (\d+) unclocked register} $text -> unclocked

# UNCONSTRAINED ENDPOINTS
# check_setup also lists an endpoint whose only check is a path delay from an unclocked port, such as a reset
# synchronizer's first stage under set_max_delay. Each is named with its bound, and one without a bound fails.
set endpoints {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  } else {
    set listing 0
  }
}
if {[llength $endpoints] != $unconstrained} {
  error "flat timing: check_setup counts $unconstrained unconstrained endpoints and names [llength $endpoints]"
}
set endpoint_lines {}
foreach name $endpoints {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    set object [get_ports -quiet $pattern]
  }
  if {$object eq ""} {
    error "flat timing: unconstrained endpoint $name not found"
  }
  set paths [find_timing_paths -to $object -path_delay max]
  if {[llength $paths] == 0} {
    lappend endpoint_lines "unconstrained endpoint $name unbounded"
    continue
  }
  set path [lindex $paths 0]
  lappend endpoint_lines [format "unconstrained endpoint %s bounded by a path delay from %s, slack %.1f ps" $name \
    [get_full_name [get_property $path startpoint]] [sta::time_sta_ui [$path slack]]]
}

# PARTITION BOUNDARY
set partition_inputs {}
set partition_outputs {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {core_clk scan_en test_mode}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
}

# Path ends are freed by the next search, so each is read before the report runs.
set boundary {}
foreach {name pins} [list into $partition_inputs out_of $partition_outputs] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      dict set boundary $name $check none
    } else {
      set worst [lindex $paths 0]
      dict set boundary $name $check [list [sta::time_sta_ui [$worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    report_checks -path_delay $side -through $pins -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/boundary_${name}_$check.rpt
  }
}

# WORST PATHS BY CLOCK, SRAM AND PORT GROUP
# A port joins the first group of its mode whose name matches it, as sign-off binds them. A partition group
# takes the matching pins of all eight instances, and each path names the instances that it passes through.
# The paths at the SRAM pins are listed too, because their figures rest on the SRAM's typical view.
set sram_instances {}
foreach instance [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
  dict set sram_instances [get_full_name $instance] 1
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set candidates [dict create top {} partition {}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  dict lappend candidates top [list $name [get_property $port direction] $port $name]
}
foreach pin [concat $partition_inputs $partition_outputs] {
  dict lappend candidates partition [list [get_property $pin lib_pin_name] [get_property $pin direction] $pin \
    [get_full_name $pin]]
}

set handle [open $group_file]
set group_lines [split [string trim [read $handle]] "\n"]
close $handle
set groups {}
set claimed {}
foreach line $group_lines {
  if {[llength $line] != 4 || [lindex $line 1] ni {top partition} || [lindex $line 3] ni {input output}} {
    error "flat timing: port group line not understood: $line"
  }
  lassign $line group_mode level pattern direction
  if {$group_mode ne $mode} continue
  set pins {}
  foreach candidate [dict get $candidates $level] {
    lassign $candidate name pin_direction object full_name
    if {$pin_direction ne $direction || [dict exists $claimed $full_name] || ![string match $pattern $name]} continue
    dict set claimed $full_name 1
    lappend pins $object
  }
  if {[llength $pins] == 0} {
    error "flat timing: the $level port group $pattern ($direction) matches no pin in $mode"
  }
  lappend groups [list $level $pattern $direction $pins]
}

set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full 1

# Gives slack, ends, clocks, the partitions passed, whether an SRAM model times the path, and its report.
proc worst_path {check selection} {
  global partitions sram_instances
  # One path comes back for each path group that the selection reaches, the worst first.
  set paths [find_timing_paths -path_delay [dict get {setup max hold min} $check] {*}$selection \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set crossed {}
  set sram "-"
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set instance [lindex [split $name /] 0]
    if {$instance in $partitions && $instance ni $crossed} {
      lappend crossed $instance
    }
    if {[dict exists $sram_instances [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      set sram "sram"
    }
  }
  set clocks {}
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  set text [sta::redirect_string_end]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] {*}$clocks [expr {[llength $crossed] ? [join $crossed ,] : "-"}] \
    $sram $text]
}

set searches {}
foreach clock [all_clocks] {
  lappend searches [list clock [get_name $clock] - [list -to $clock]]
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *]]
lappend searches [list macro $sram_master - [list -through $sram_pins]]
foreach group $groups {
  lassign $group level pattern direction pins
  set key [expr {$level eq "partition" ? "-through" : ($direction eq "input" ? "-from" : "-to")}]
  lappend searches [list $level $pattern $direction [list $key $pins]]
}

set table [open $out_dir/worst_paths.txt w]
set report [open $out_dir/worst_paths.rpt w]
puts $table "# check kind group direction slack_ps startpoint endpoint launch capture partitions sram"
foreach search $searches {
  lassign $search kind name direction selection
  foreach check {setup hold} {
    set worst [worst_path $check $selection]
    if {[llength $worst] == 0} {
      puts $table [list $check $kind $name $direction none]
      continue
    }
    puts $table [list $check $kind $name $direction {*}[lrange $worst 0 end-1]]
    puts $report "WORST $check, $kind $name $direction"
    puts $report [lindex $worst end]
  }
}
close $table
close $report

# Worst setup path through each port of the partition, over the eight instances.
if {$mode eq "func" && $corner eq "slow"} {
  set ports {}
  foreach pin [concat $partition_inputs $partition_outputs] {
    dict lappend ports [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""] $pin
  }
  dict for {port pins} $ports {
    report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $out_dir/port_$port.rpt
  }
}

# SUMMARY
set handle [open $out_dir/summary.txt w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "partition $partition_from"
puts $handle "top $top_from"
puts $handle "clocks [expr {$propagated ? {propagated} : {ideal}}]"
dict for {clock name} $reference_names {
  puts $handle "reference $clock $name"
}
puts $handle [format "setup WNS %.1f ps" $setup_wns]
puts $handle [format "setup TNS %.1f ps" $setup_tns]
puts $handle [format "hold WNS %.1f ps" $hold_wns]
puts $handle [format "hold TNS %.1f ps" $hold_tns]
puts $handle "unconstrained endpoints $unconstrained"
foreach line $endpoint_lines {
  puts $handle $line
}
puts $handle "unclocked registers $unclocked"
puts $handle "unannotated nets $unannotated"
dict for {name checks} $boundary {
  dict for {check worst} $checks {
    if {$worst eq "none"} {
      puts $handle "boundary $name $check none"
    } else {
      lassign $worst slack from to
      puts $handle [format "boundary %s %s %.1f ps from %s to %s" $name $check $slack $from $to]
    }
  }
}
close $handle

# PORT FIGURES
# Each partition pin gets its mean register clock arrival, and the worst arrival and required time at the
# cell that faces the pin inside the partition: the first load of an input, the driver of an output.
if {$mode eq "func"} {
  set means {}
  if {$propagated} {
    set latencies [::clock_arrival::latencies $sram_master]
    if {![dict exists $latencies core_clk]} {
      error "flat timing: no register clock arrival found for core_clk"
    }
    dict for {pin corners} [dict get $latencies core_clk] {
      set partition [lindex [split [sta::get_full_name $pin] /] 0]
      if {$partition ni $partitions} continue
      dict lappend means $partition [lindex [dict values $corners] 0]
    }
  } else {
    foreach partition $partitions {
      dict set means $partition 0.0
    }
  }

  set handle [open $out_dir/ports.txt w]
  puts $handle "# partition port direction mean_ps arrival_max_ps required_max_ps arrival_min_ps required_min_ps"
  foreach partition $partitions {
    if {![dict exists $means $partition]} {
      error "flat timing: $partition has no register on core_clk"
    }
    set values [dict get $means $partition]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    foreach pin [get_pins $partition/*] {
      set port [get_property $pin lib_pin_name]
      if {$port in {core_clk scan_en test_mode}} continue
      set direction [get_property $pin direction]
      set inner [leaf_pins [get_nets $partition/$port] $direction]
      set figures {}
      foreach side {max min} {
        set arrival ""
        set required ""
        foreach leaf $inner {
          foreach edge {rise fall} {
            set time [get_property $leaf arrival_${side}_$edge]
            set slack [get_property $leaf slack_${side}_$edge]
            if {![string is double -strict $time] || abs($time) > 1e6} continue
            if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
              set arrival $time
            }
            if {$direction eq "input" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
            set limit [expr {$side eq "max" ? $time + $slack : $time - $slack}]
            if {$required eq "" || ($side eq "max" ? $limit < $required : $limit > $required)} {
              set required $limit
            }
          }
        }
        foreach value [list $arrival $required] {
          lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
        }
      }
      puts $handle [format "%s %s %s %.1f %s" $partition $port $direction $mean [join $figures " "]]
    }
  }
  close $handle
}

puts [exec cat $out_dir/summary.txt]
