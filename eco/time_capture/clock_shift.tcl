source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/corners.tcl

# CLOCK ARRIVAL AT THE REGISTERS OF THE EDITED LEAVES
# Written for one database and its parasitics: leaf net, register, latest arrival (SS) and earliest arrival (FF),
# and the worst setup and hold slack of the paths that the register launches or captures, all in ps.
read_corner_views
read_db $::env(SHIFT_DB)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SHIFT_SPEF)
}
set block [ord::get_db_block]

set handle [open $::env(SHIFT_NETS)]
set nets [read $handle]
close $handle
set output [open $::env(SHIFT_OUT) w]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock shift: no net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match "u_time_base.capture_*" [$inst getName]]} continue
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set flop [$inst getName]
    set clock [get_pins $flop/CLK]
    set setup {}
    set hold {}
    foreach pin [list $flop/D $flop/QN] {
      lappend setup [get_property [get_pins $pin] slack_max]
      lappend hold [get_property [get_pins $pin] slack_min]
    }
    puts $output [format "%s %s %s %s %s %s" $name $flop [get_property $clock arrival_max_rise] \
      [get_property $clock arrival_min_rise] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
close $output
