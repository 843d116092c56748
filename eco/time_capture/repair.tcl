source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/hold_buffers.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
source $::env(ROOT)/eco/time_capture/common.tcl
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
# The repair may change only the change's own cells and the nets that connect nothing else. Every other cell and
# net is marked don't-touch for the session, so a released path that fails (a path of a register on an edited
# clock leaf among them) is listed, not mended, and fails sign-off.
proc own_cell {inst} {
  set name [$inst getName]
  expr {[string match "capture_*" $name] || [string match "u_time_base.capture_*" $name]}
}

set released_cells [eco_snapshot]

# A released net that took eight or more loads of the change gets a buffer in front of those loads, so that its
# released loads keep their timing and the repair can size the new branch. The core reset copy is such a net.
set split_index 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set own_loads {}
  set released_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [own_cell [$iterm getInst]]} {
      lappend own_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {![own_cell [$iterm getInst]]} {
      incr released_pins
    }
  }
  if {[llength $own_loads] < 8 || $released_pins == 0} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $own_loads \
    -buffer_name capture_split_$split_index -net_name capture_split_net_$split_index
  puts "repair: [$net getName] takes capture_split_$split_index in front of its [llength $own_loads] new loads"
  incr split_index
}

set own_nets {}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set own [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {![own_cell [$iterm getInst]]} {
      set own 0
      break
    }
  }
  if {$own} {
    dict set own_nets [$net getName] 1
  } else {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[own_cell $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept_cells $inst
}
puts "repair: [dict size $own_nets] nets open to repair, [llength $kept_cells] cells and [llength $kept_nets] nets kept"

# REPAIR
# Slew, capacitance and fanout first (the load decode drives 36 registers), then setup at SS and hold at FF with
# the ECO's 2 ps hold margin.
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
  if {[dict exists $released_cells $name] || [own_cell $inst]} continue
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
# Repair cells start where the repair put them, often at a released driver far from free sites. Each starts at the
# mean of its placed pins instead, and the fillers within 3 um of that start are taken out.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    lappend repair_cells $inst
  }
}
set fillers_out 0
foreach inst $repair_cells {
  set mean [pin_mean $inst]
  if {$mean eq ""} {
    error "repair: [$inst getName] connects to no placed cell"
  }
  lassign $mean x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fillers_out [llength [remove_fillers [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]]
}
puts "repair: $fillers_out fillers taken out beside the repair cells"
set changed [eco_legalize $released_cells {}]
set handle [open $report_dir/${output}_changed.txt w]
dict for {name inst} $changed {
  puts $handle "$name [[$inst getMaster] getName]"
  if {![own_cell $inst]} {
    error "repair: released cell $name was changed"
  }
}
close $handle
puts "repair: [dict size $changed] cells added or changed"
if {[dict size $changed] > 0} {
  capture_reroute $changed $report_dir/$output
}
check_routed
write_db $out_dir/$output.odb
