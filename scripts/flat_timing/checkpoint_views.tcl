source $::env(ROOT)/flow/common/settings.tcl
set_thread_count $::env(THREADS)

read_timing_libraries $slow_corner
read_db $::env(CHECKPOINT)
source $platform_dir/setRC.tcl

# NETLIST
# Taps and fillers have no Liberty and no signal pins.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# PARASITICS
# A routed checkpoint is extracted. Before routing, parasitics are estimated from the global route's guides
# where the checkpoint has them, and from the placement otherwise.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}
if {$routed} {
  puts "checkpoint views: parasitics extracted from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
} elseif {$guided} {
  puts "checkpoint views: parasitics estimated from the global route"
  estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
  puts "checkpoint views: parasitics estimated from the placement"
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
