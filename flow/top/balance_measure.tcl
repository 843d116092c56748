source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/reports.tcl

read_corner_views
read_db $::env(BALANCE_DB)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl

# PARASITICS
# With no SPEF the wires are estimated as the tree stage estimates them.
if {[info exists ::env(BALANCE_SPEF)] && $::env(BALANCE_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BALANCE_SPEF)
  }
  puts "balance: $::env(BALANCE_DB) with $::env(BALANCE_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "balance: $::env(BALANCE_DB) with the tree stage's placement estimate"
}

report_partition_clocks $::env(BALANCE_REPORT)
