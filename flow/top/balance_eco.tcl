source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/top/reroute.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl
source $::env(ROOT)/flow/top/balance.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-M7 -clock $min_clock_layer-M7
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# OFFSET AS ROUTED
set extracted_balance [clock_balance]
set offsets {}
dict for {corner figures} $extracted_balance {
  dict set offsets $corner [dict get $figures offset]
}
if {[balance_position $offsets] eq "inside"} {
  record_balance_step routed $extracted_balance $offsets
  write_balance_report $report_dir/5_2_balance.rpt "Routed top, extracted: inside the window, so the routed database\
    and its extraction are passed on unchanged."
  file copy -force $out_dir/5_2_route.odb $out_dir/5_2_balance.odb
  file copy -force $out_dir/5_2_route.spef $out_dir/5_2_balance.spef
  puts [exec cat $report_dir/5_2_balance.rpt]
} else {
  # STEPS
  # A step is judged by what it changes in the tree stage's placement estimate, added to the extracted figures.
  # Only the wires at the root differ from one step to the next, so the estimate's own error drops out.
  set_wire_rc -clock -layer M5
  proc measure_eco_step {label} {
    global extracted_balance estimate_base
    estimate_parasitics -placement
    set estimate [clock_balance]
    if {![info exists estimate_base]} {
      set estimate_base $estimate
    }
    set balance {}
    set offsets {}
    foreach corner {slow fast} {
      foreach side {spine partitions} {
        dict set balance $corner $side [expr {[dict get $extracted_balance $corner $side] + \
          [dict get $estimate $corner $side] - [dict get $estimate_base $corner $side]}]
      }
      dict set offsets $corner [expr {[dict get $balance $corner spine] - [dict get $balance $corner partitions]}]
    }
    record_balance_step $label $balance $offsets
  }

  # Pins of each net at the root, so that a net whose loads moved to it is routed again.
  proc root_net_pins {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm core_clk] getNet] [[trunk_root_input] getNet]]
    foreach inst [balance_chain] {
      lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    }
    set pins {}
    foreach net $nets {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
    return $pins
  }

  set before [eco_snapshot]
  set pins_before [root_net_pins]
  set spare [balance_search measure_eco_step BUFx4_ASAP7_75t_L]

  # LEGALIZATION AND REROUTE
  global_connect
  foreach inst [balance_chain] {
    assign_ndr -ndr partition_clock -net [[[$inst findITerm Y] getNet] getName]
  }
  set changed [eco_legalize $before {}]
  dict for {name inst} $changed {
    if {![string match clock_balance_* $name]} {
      error "balance ECO: $name changed, which is no balance buffer"
    }
  }
  set extra_nets {}
  dict for {name pins} [root_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend extra_nets $name
    }
  }
  puts "balance ECO: [dict size $changed] balance buffers added, resized or moved, [llength $extra_nets] more nets\
    with loads moved {$extra_nets}"
  top_reroute $changed $report_dir/5_2_balance $extra_nets 10
  check_supply_pins
  write_db $out_dir/5_2_balance.odb

  # EXTRACTION
  # Extraction drops the router's patches from the session's database, so the database is written first.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_2_balance.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_2_balance.spef
  }
  set balance [clock_balance]
  set offsets {}
  dict for {corner figures} $balance {
    dict set offsets $corner [dict get $figures offset]
  }
  lassign [record_balance_step extracted $balance $offsets] offsets spare
  set place [expr {$spare >= 0 ? "inside" : "outside"}]
  write_balance_report $report_dir/5_2_balance.rpt "Routed top: the first step is extracted, the steps after it are the\
    extracted figures moved by the placement estimate's change, and the last is the extraction after the reroute.\
    Kept: [balance_chain_text] on the [balance_side] side, spare [format %.1f $spare] ps, $place the window."
  puts [exec cat $report_dir/5_2_balance.rpt]
  if {$spare < 0} {
    error "balance ECO: the extracted offsets {$offsets} lie outside the window"
  }
}
