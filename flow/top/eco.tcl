source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/top/reroute.tcl
source $::env(ROOT)/flow/common/hold_buffers.tcl
source $::env(ROOT)/flow/top/eco_vt.tcl
source $::env(ROOT)/flow/top/early_inputs.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# The routed top, or the balance ECO's database where the flow has one.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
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
write_stage_summary 5_3_eco_before $report_dir

# The partition's repair_setup (corners.tcl) has no twin at the top, where SLVT stays barred.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
}

# HOLD BY THRESHOLD VOLTAGE, THEN REPAIR ON EXTRACTED PARASITICS
# Launching registers, then the combinational cells on the data paths still under 2 ps of hold, take the RVT cell
# of their footprint (flow/top/eco_vt.tcl). Swapped cells keep their footprint and wires, so the snapshot is
# taken after the swaps; only what the repair and the hold buffers change is legalized and routed again, with
# every other wire held (top_reroute).
# TOP_ECO_MODE chooses what follows the swaps:
#   vt              no new cell and no new wire: the endpoints still short of hold are listed instead;
#   hold (default)  no repair: delay buffers only at the func endpoints still under 2 ps of hold (the repair's
#                   margin) and at the shift endpoints under 5 ps;
#   full            repair of slew, setup and hold on the whole top, then delay buffers at the shift endpoints
#                   under 5 ps of hold.
# In every mode the early partition inputs below take Vt swaps only.
# On run 34's routed top, full repair changed 259 cells, and its reroute could not clear the shorts between new
# and held wires (runs 40 and 44), so the default is hold.
set mode hold
if {[info exists ::env(TOP_ECO_MODE)]} {
  set mode $::env(TOP_ECO_MODE)
}
if {$mode ni {full hold vt}} {
  error "TOP_ECO_MODE is '$mode'; it takes full, hold or vt"
}
puts "ECO mode: $mode"
eco_hold_vt_swap 2.0 50.0
eco_hold_path_vt_swap 2.0 50.0

# EARLY PARTITION INPUTS
# Partition inputs that come within 3 ps of their budget's earliest arrival have their drivers swapped to RVT
# (flow/top/early_inputs.tcl), with no new wire. Those still before it are listed in 5_3_early_inputs.txt.
early_input_list $report_dir/5_3_early_inputs_before.txt 3.0
early_input_vt_swap $report_dir/5_3_early_inputs_before.txt
early_input_list $report_dir/5_3_early_inputs.txt 0.0

# The func hold endpoints under the margin, one line each: pin and slack in ps. An output port cannot take a buffer
# in front of its pin, so one under the margin is listed in 5_3_eco_ports.txt and left to sign-off.
set func_hold_margin 2.0
set worst {}
set ports {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $func_hold_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[catch {get_pins $endpoint}]} {
    puts "func hold: port $endpoint is at $slack ps, under the $func_hold_margin ps margin, and keeps it"
    dict set ports $endpoint $slack
    continue
  }
  if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
    dict set worst $endpoint $slack
  }
}
foreach {file list} [list 5_3_func_hold.txt $worst 5_3_eco_ports.txt $ports] {
  set handle [open $report_dir/$file w]
  dict for {endpoint slack} $list {
    puts $handle [format "%s %.1f" $endpoint $slack]
  }
  close $handle
}

if {$mode eq "vt"} {
  file copy -force $report_dir/5_3_func_hold.txt $report_dir/5_3_eco_left.txt
  file copy -force $report_dir/5_3_shift_hold.txt $report_dir/5_3_eco_left_shift.txt
  puts "ECO without reroute: hold endpoints left in 5_3_eco_left.txt and 5_3_eco_left_shift.txt"
} else {
  set before [eco_snapshot]
  if {$mode eq "full"} {
    eco_repair
  } else {
    insert_shift_hold_buffers $report_dir/5_3_func_hold.txt $func_hold_margin eco_func_hold
  }

  # SHIFT HOLD
  # The endpoints that the shift session found under 5 ps of hold get delay buffers in front of them.
  insert_shift_hold_buffers $report_dir/5_3_shift_hold.txt 5.0 eco_shift_hold
  global_connect
  set changed [eco_legalize $before {}]

  # With nothing changed, the routed database is passed on as it stands.
  if {[dict size $changed] > 0} {
    # With the rule obstructions, the trial on release 1.1's change took six passes, so ten are allowed.
    top_reroute $changed $report_dir/5_3_eco {} 10
    check_supply_pins
    estimate_parasitics -global_routing
  }
}

# Vt swaps keep every wire, so without a reroute the extracted parasitics still hold for the summary. After the
# swaps the session's worst slack was stale (-800.9 ps against +41.4 ps on its worst path, release 1.0.1's routed
# top), so the arrivals are found afresh first.
sta::arrivals_invalid
write_stage_summary 5_3_eco $report_dir
write_db $out_dir/5_3_eco.odb
