source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/top/reroute.tcl
source $::env(ROOT)/flow/common/hold_buffers.tcl
source $::env(ROOT)/flow/top/eco_vt.tcl
source $::env(ROOT)/flow/top/port_budgets.tcl
source $::env(ROOT)/flow/top/early_inputs.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# The routed top, or the balance ECO's database where the flow has one. The stage runs twice: on the balanced
# extraction (5_3_eco), and again on the first pass's extraction (5_4_eco), which repairs what the first pass's
# reroute moved under the margins.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set shift_hold_list [expr {[info exists ::env(ECO_SHIFT_HOLD)] ? $::env(ECO_SHIFT_HOLD) : "5_3_shift_hold"}]
# New cells are named after the pass, eco_* in the first and eco2_* in the second.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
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
write_stage_summary ${output}_before $report_dir

# The partition's repair_setup (corners.tcl) has no twin at the top, where SLVT stays barred.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
}

# SLEW ON EXTRACTED WIRES
# The global route's estimate reads slew low on long resistive wires, and three north station pins came over the
# 320 ps limit at SS in the extraction of run 73. The nets with a pin over the given limit (ps) are repaired here on
# their own: the limit is set on the design for this session, and repair_design sees every other net as
# dont_touch. Returns the number of nets repaired.
proc eco_slew_repair {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
      set objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $objects] == 1} {
      set net [get_nets -of_objects $objects]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "slew: '$name' names no single pin or port"
    }
    if {[llength $net] != 1} {
      error "slew: no net at '$name'"
    }
    dict set nets [get_full_name $net] $net
  }
  puts "slew: [dict size $nets] nets with a pin over $limit ps"
  if {![dict size $nets]} {
    return 0
  }
  set others [get_nets *]
  set_dont_touch $others
  unset_dont_touch [dict values $nets]
  repair_design -slew_margin 0 -cap_margin 5
  unset_dont_touch $others
  return [dict size $nets]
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
# (flow/top/early_inputs.tcl), with no new wire. Those still before it are listed in <stage>_early_inputs.txt.
early_input_list $report_dir/${output}_early_inputs_before.txt 3.0
early_input_vt_swap $report_dir/${output}_early_inputs_before.txt
early_input_list $report_dir/${output}_early_inputs.txt 0.0

# The func hold endpoints under the margin, one line each: pin and slack in ps. An output port cannot take a buffer
# in front of its pin, so one under the margin is listed in <stage>_ports.txt and left to sign-off.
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
foreach {file list} [list ${output}_func_hold.txt $worst ${output}_ports.txt $ports] {
  set handle [open $report_dir/$file w]
  dict for {endpoint slack} $list {
    puts $handle [format "%s %.1f" $endpoint $slack]
  }
  close $handle
}

if {$mode eq "vt"} {
  file copy -force $report_dir/${output}_func_hold.txt $report_dir/${output}_left.txt
  file copy -force $report_dir/$shift_hold_list.txt $report_dir/${output}_left_shift.txt
  puts "ECO without reroute: hold endpoints left in ${output}_left.txt and ${output}_left_shift.txt"
} else {
  set before [eco_snapshot]
  if {$mode eq "full"} {
    eco_repair
  } else {
    eco_slew_repair 288.0

    # PORT BUDGETS ON THE EXTRACTION
    # What the global route stage's delays left short of the fabric outputs' early bound on the extracted wires is
    # taken up here the same way (flow/top/global_route.tcl), with 3 ps inside each bound. The lane inputs are
    # left: on run 76's routed extraction another buffer fitted under the late bound on 1,928 of their 2,144 pins
    # and brought the earliest only from -34.1 to -25.1 ps against -12, and the reroute of so many nets would
    # outlast the stage (71 minutes for 5,120 nets in run 75). The late repair is not repeated: on the global
    # route's estimate it left core_reset later than before (483.0 to 488.1 ps, run 76).
    set figures [port_budget_figures [port_budget_groups] {lane_*} [signoff_reference_shift]]
    report_port_budgets $figures $report_dir/${output}_port_budgets_before.rpt
    close [open $report_dir/${output}_port_budget_delays.txt w]
    port_budget_delays $figures {fabric_*} 3.0 3.0 BUFx2_ASAP7_75t_R 15.0 40.0 ${prefix}_budget \
      $report_dir/${output}_port_budget_delays.txt
    set budget_buffers [get_cells -quiet ${prefix}_budget_*]
    if {[llength $budget_buffers]} {
      unset_dont_touch $budget_buffers
    }
    insert_shift_hold_buffers $report_dir/${output}_func_hold.txt $func_hold_margin ${prefix}_func_hold
  }

  # SHIFT HOLD
  # The endpoints that the shift session found under 5 ps of hold get delay buffers in front of them.
  insert_shift_hold_buffers $report_dir/$shift_hold_list.txt 5.0 ${prefix}_shift_hold
  global_connect
  set changed [eco_legalize $before {}]

  # With nothing changed, the routed database is passed on as it stands.
  if {[dict size $changed] > 0} {
    # With the rule obstructions, the trial on release 1.1's change took six passes, so ten are allowed.
    top_reroute $changed $report_dir/$output {} 10
    check_supply_pins
    estimate_parasitics -global_routing
  }
}

# Vt swaps keep every wire, so without a reroute the extracted parasitics still hold for the summary. After the
# swaps the session's worst slack was stale (-800.9 ps against +41.4 ps on its worst path, release 1.0.1's routed
# top), so the arrivals are found afresh first.
sta::arrivals_invalid
write_stage_summary $output $report_dir
report_port_budgets [port_budget_figures [port_budget_groups] {lane_*} [signoff_reference_shift]] \
  $report_dir/${output}_port_budgets.rpt
write_db $out_dir/$output.odb
