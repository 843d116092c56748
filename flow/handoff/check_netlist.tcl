source $::env(ROOT)/flow/common/settings.tcl
set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
lassign $::env(MACROS) macro_master macro_count

# LIBRARIES
# The top's partitions link to the partition's hand-off abstract and slow model.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_timing_libraries $slow_corner
if {[info exists ::env(PARTITION_DIR)]} {
  read_lef $::env(PARTITION_DIR)/ccb_partition.lef
  read_liberty $::env(PARTITION_DIR)/ccb_partition_slow.lib
} else {
  read_lef $sram_lef
}

# NETLIST
read_verilog $view_dir/$design.v
link_design $design

# Taps and fillers have no Liberty. Every other cell must link to a model.
set unbound {}
set macros 0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {$master eq $macro_master} {
    incr macros
  }
  if {[$instance liberty_cell] ne "NULL"} continue
  if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    lappend unbound "[get_full_name $instance] ($master)"
  }
}
if {[llength $unbound] > 0} {
  error "read-back: [llength $unbound] cells of $design.v have no Liberty, first [lindex $unbound 0]"
}
if {$macros != $macro_count} {
  error "read-back: $design.v holds $macros instances of $macro_master, not $macro_count"
}
puts "read-back: $design.v linked, [llength [get_cells *]] cells, $macros instances of $macro_master"

# PARASITICS
read_spef $view_dir/$design.spef
sta::with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
  || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "read-back: the parasitic annotation report has no driver counts"
}
if {$partial > 0} {
  error "read-back: $design.spef leaves $partial drivers partly unannotated"
}
puts "read-back: $design.spef read, $unannotated drivers without parasitics, none partly annotated"

# CONSTRAINTS
# Both modes are read in turn. Slack is reported for the first only, because the second inherits its exceptions.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc $view_dir/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} {
    puts [format "read-back: %s_func.sdc read, clocks %s, setup WNS %.1f ps, hold WNS %.1f ps at the slow corner" $design \
      [join [lmap clock [all_clocks] {get_name $clock}] ","] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  } else {
    puts "read-back: ${design}_$mode.sdc read, clocks [join [lmap clock [all_clocks] {get_name $clock}] ,]"
  }
}
puts "read-back: $design netlist, parasitics and constraints pass"
