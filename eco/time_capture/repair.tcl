source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/hold_buffers.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
if {[info exists ::env(REROUTE_SCRIPT)]} {
  source $::env(REROUTE_SCRIPT)
} else {
  source $::env(ROOT)/eco/time_capture/reroute.tcl
}
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)

read_corner_views
read_db $out_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$input.spef
}
set block [ord::get_db_block]
write_stage_summary ${output}_before $report_dir

# CHANGED PATHS
# The repair may change only the change's own cells and nets: the cells that the release does not hold, and the
# nets that reach them. Every other cell and net is marked don't-touch for the session, so a released path that
# fails (a path of a register on an edited clock leaf among them) is listed, not mended, and fails sign-off.
set released_cells [eco_snapshot]
set own_nets {}
foreach inst [$block getInsts] {
  if {![string match "capture_*" [$inst getName]] && ![string match "u_time_base.capture_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set own_nets [$net getName] 1
    }
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "capture_*" $name] || [string match "u_time_base.capture_*" $name]} continue
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept_cells $inst
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $own_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
puts "repair: [dict size $own_nets] nets open to repair, [llength $kept_cells] cells and [llength $kept_nets] nets kept"

# REPAIR
# Slew, capacitance and fanout first (the load decode drives 36 registers), then setup at SS and hold at FF with
# the ECO's 2 ps hold margin.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 2

# SHIFT HOLD
# The shift session lists its endpoints under 5 ps. Those on the change's own nets get delay buffers.
set handle [open $report_dir/${input}_shift_hold.txt]
set own_shift [open $report_dir/${output}_shift_own.txt w]
while {[gets $handle line] >= 0} {
  lassign $line pin slack
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net ne "NULL" && [dict exists $own_nets [$net getName]]} {
    puts $own_shift $line
  } else {
    puts "repair: shift hold endpoint $pin at $slack ps is on a kept net"
  }
}
close $handle
close $own_shift
insert_shift_hold_buffers $report_dir/${output}_shift_own.txt 5.0 capture_${output}_shift_hold
global_connect

# Repair cells take the change's prefix, so that sign-off and the next pass know them as the change's own.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_cells $name] || [string match "capture_*" $name] || [string match "u_time_base.capture_*" $name]} continue
  $inst rename "capture_${output}_$name"
  incr renamed
}
puts "repair: $renamed repair cells renamed with the prefix capture_${output}_"

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# LEGALIZE AND ROUTE
set changed [eco_legalize $released_cells {}]
set handle [open $report_dir/${output}_changed.txt w]
dict for {name inst} $changed {
  puts $handle "$name [[$inst getMaster] getName]"
  if {![string match "capture_*" $name] && ![string match "u_time_base.capture_*" $name]} {
    error "repair: released cell $name was changed"
  }
}
close $handle
puts "repair: [dict size $changed] cells added or changed"
if {[dict size $changed] > 0} {
  capture_reroute $changed $report_dir/$output
}
estimate_parasitics -global_routing
write_stage_summary $output $report_dir
write_db $out_dir/$output.odb
