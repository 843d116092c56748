source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/common/checks.tcl
source $::env(ROOT)/flow/common/scan_stitch.tcl
source $::env(ROOT)/flow/top/views.tcl
source $::env(ROOT)/flow/top/corners.tcl
source $::env(ROOT)/flow/top/scan_chains.tcl
source $::env(ROOT)/flow/top/reports.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $out_dir/5_4_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl

# FILL
# Plain fillers only: decaps carry M1 shapes that can come too close to routed wires. The placer matches
# each gap's Vt implant, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_macros
check_supply_pins
check_grid

# SCAN CHAIN ORDER
set inputs {}
set outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
lassign [report_top_scan_chains $inputs $outputs $report_dir/scan_chains.txt] spine_count partition_count
puts "scan: 17 chains hold $spine_count spine flops and $partition_count partition flops"

# DATABASE, DEF AND NETLIST
# All are written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# STREAM TECHNOLOGY
# The platform's KLayout technology with its layer map, reading the LEFs where they lie.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs [list [file normalize $::env(PARTITION_LEF)]]] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
set handle [open $out_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
write_stage_summary 6_final $report_dir
report_partition_clocks $report_dir/6_final_partition_clocks.rpt
