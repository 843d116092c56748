source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$::env(ROOT)/sdc/kearsarge_ccb_$mode.sdc"}]

# TOP AS ITS OWN TIMING READS IT
# The partitions are macros with their Liberty, one corner per session, as in sign-off.
read_views $corner
read_verilog $::env(TOP_NETLIST)
link_design kearsarge_ccb
read_spef $::env(TOP_SPEF)

# Same rule as the flat session: with a clock tree the core_clk port drives only the roots.
set port_sinks 0
foreach pin [get_pins -of_objects [get_nets core_clk]] {
  if {[get_property $pin direction] eq "input"} {
    incr port_sinks
  }
}
set ::clock_tree_built [expr {$port_sinks <= 8}]

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so in shift the gated registers
# would have no clock arrival and the choice would be made among the others. The gates' SE pins are held at 0
# first, as in the flat session, so that every register counts as in sign-off.
if {$mode eq "shift"} {
  set gate_pins {}
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    lappend gate_pins [get_pins [get_full_name $gate]/SE]
  }
  set_case_analysis 0 $gate_pins
}

# CHOICE OF THE SDC
read_sdc $sdc_file

# Sign-off's helper keeps each register that at_mean_arrival chose, by clock and pin name.
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.+)$} $key -> clock name
  dict set chosen $clock $name
}

set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {!$::clock_tree_built} {
    lappend lines [list $clock none]
  } elseif {[dict exists $chosen $clock]} {
    lappend lines [list $clock [dict get $chosen $clock]]
  } else {
    error "reference: the SDC took no reference register for $clock"
  }
}

set handle [open $::env(REFERENCE_OUT).new w]
foreach line $lines {
  puts $handle $line
  puts "reference $mode $corner $line"
}
close $handle
file rename -force $::env(REFERENCE_OUT).new $::env(REFERENCE_OUT)
