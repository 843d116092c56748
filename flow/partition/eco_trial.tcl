source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/partition/corners.tcl
set build_dir $::env(BUILD_DIR)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir
set_thread_count $::env(THREADS)

read_corner_libraries
read_db $build_dir/5_4_route.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/ccb_partition_func.sdc
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# TRIAL EDIT
# With TRIAL_HOLD_BUFFERS set to a count, that many of the worst hold endpoints at FF each get a delay buffer in
# front of their pin, as the top's ECO gives them; otherwise the leaf buffer named in TRIAL_CELL moves to the
# centre of its sinks, as a clock ECO would move it. TRIAL_RELEASE_MARGIN (um, default 0) is the reroute's
# release margin. The stage's reroute then runs on the routed partition, and nothing is written back to the
# build.
set block [ord::get_db_block]
if {[info exists ::env(TRIAL_HOLD_WIRES)] && $::env(TRIAL_HOLD_WIRES) ne ""} {
  set ::eco_hold_wires $::env(TRIAL_HOLD_WIRES)
}
set release_margin 0
if {[info exists ::env(TRIAL_RELEASE_MARGIN)] && $::env(TRIAL_RELEASE_MARGIN) ne ""} {
  set release_margin $::env(TRIAL_RELEASE_MARGIN)
}
global_route -start_incremental
if {[info exists ::env(TRIAL_HOLD_BUFFERS)] && $::env(TRIAL_HOLD_BUFFERS) ne ""} {
  # The endpoints are read on the extracted route, as the top's ECO reads them: after estimate_parasitics
  # -global_routing, insert_buffer stopped with a crash in the detailed placer (Opendp::pointOffMacro).
  source $::env(ROOT)/flow/common/hold_buffers.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_4_route.spef
  }
  set before [eco_snapshot]
  set handle [open $trial_dir/hold_endpoints.txt w]
  set listed 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -corner fast] {
    set endpoint [get_property $path endpoint]
    if {[catch {get_pins [get_full_name $endpoint]}]} continue
    puts $handle [format "%s %.1f" [get_full_name $endpoint] 1.0]
    if {[incr listed] >= $::env(TRIAL_HOLD_BUFFERS)} break
  }
  close $handle
  insert_shift_hold_buffers $trial_dir/hold_endpoints.txt 2.0 trial_hold
  global_connect
  set changed [eco_legalize $before {}]
} else {
  set before [eco_snapshot]
  set buffer [$block findInst $::env(TRIAL_CELL)]
  if {$buffer eq "NULL"} {
    error "trial: no cell $::env(TRIAL_CELL)"
  }
  set net [[$buffer findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  set changed [eco_legalize $before [dict create [$buffer getName] $buffer]]
}

# WIRES BEFORE AND AFTER
proc wire_figures {} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set figures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set figures [$net getName] $shapes
  }
  return $figures
}
set before_wires [wire_figures]
puts "trial: [dict size $before_wires] routed nets before the reroute"
set start [clock seconds]
set violations [eco_reroute $changed $trial_dir/congestion.rpt $trial_dir/drc.rpt $release_margin]
set after_wires [wire_figures]
set moved {}
dict for {name figures} $before_wires {
  if {![dict exists $after_wires $name] || [dict get $after_wires $name] ne $figures} {
    lappend moved $name
  }
}
puts "trial: reroute took [expr {[clock seconds] - $start}] s, $violations violations,\
  [llength $moved] of [dict size $before_wires] wires changed: [lrange $moved 0 9]"
write_db $trial_dir/5_5_eco_trial.odb
