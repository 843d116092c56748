source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/corners.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

read_corner_views
read_db $::env(RELEASED_DB)
set block [ord::get_db_block]

# Every net that the splice connects or disconnects, and every cell it adds.
set ::changed_nets {}
set ::new_cells {}

proc flop_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "splice: no register $name in the released database"
  }
  return [[$inst findITerm QN] getNet]
}

proc port_buffer_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "splice: $port has [llength $loads] loads, not one input buffer"
  }
  return [[[lindex $loads 0] getInst] findITerm Y]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed_nets $name $net
  return $net
}

# Pins are given as pin and net pairs; a net may be an output iterm, whose net is taken.
proc add_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "splice: cannot add $name ($master)"
  }
  foreach {pin net} $pins {
    if {[string match "*dbITerm*" $net]} {
      set net [$net getNet]
    }
    [$inst findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc move_pin {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

# RELEASED SIGNALS
# Registers give their inverted outputs only (the kit's flops have QN alone), so the new logic is written on the
# inverted spine request and on the inverted time base state.
set select_n [flop_output {spine_select$_SDFF_PP0_}]
set write_n [flop_output {spine_write$_DFF_P_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set word_n($bit) [flop_output "spine_word\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 24} {incr bit} {
  set position_n($bit) [flop_output "u_time_base.position\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set frame_n($bit) [flop_output "u_time_base.local_frame_number\\\[$bit\\\]\$_SDFFE_PP0P_"]
}

# The core reset is found from its source: the stretched reset register feeds a NOR2 with test_mode, whose AOI21
# gives the inverted core reset and whose inverter gives the core reset itself.
set stretched_n [flop_output {core_reset_state$_SDFF_PN1_}]
set reset_net ""
foreach iterm [$stretched_n getITerms] {
  set inst [$iterm getInst]
  if {![string match "NOR2*" [[$inst getMaster] getName]]} continue
  foreach nor_load [[[$inst findITerm Y] getNet] getITerms] {
    set aoi [$nor_load getInst]
    if {![string match "AOI21*" [[$aoi getMaster] getName]]} continue
    foreach aoi_load [[[$aoi findITerm Y] getNet] getITerms] {
      set inverter [$aoi_load getInst]
      if {[string match "INV*" [[$inverter getMaster] getName]]} {
        set reset_net [[$inverter findITerm Y] getNet]
      }
    }
  }
}
if {$reset_net eq ""} {
  error "splice: the core reset net was not found"
}

# Of the core reset and its buffered copies, the copy driven nearest the position register takes the new loads.
set anchor [[$block findInst {u_time_base.position\[0\]$_SDFFE_PP0P_}] getLocation]
set candidates [list $reset_net]
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
    lappend candidates [[$inst findITerm Y] getNet]
  }
}
set best_distance 1e30
foreach net $candidates {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set core_reset $net
  }
}
puts "splice: core reset taken from [$core_reset getName], driven [expr {$best_distance / 1000.0}] um from the time base"

# TIME_COUNT READ DECODE
# TIME_COUNT is word 8'h45 and the capture registers 8'h46 and 8'h47, so all three share the select, the read and
# word bits [7:2] = 6'b010001.
set word_0 [new_net capture_word_0]
add_cell INVx1_ASAP7_75t_L capture_word_0_inverter [list A $word_n(0) Y $word_0]
set word_1 [new_net capture_word_1]
add_cell INVx1_ASAP7_75t_L capture_word_1_inverter [list A $word_n(1) Y $word_1]
set select_high [new_net capture_select_high]
add_cell NOR3x1_ASAP7_75t_L capture_select_high_gate [list A $select_n B $word_n(6) C $word_n(2) Y $select_high]
set read_low [new_net capture_read_low]
add_cell AND5x1_ASAP7_75t_L capture_read_low_gate \
  [list A $write_n B $word_n(7) C $word_n(5) D $word_n(4) E $word_n(3) Y $read_low]
set load [new_net capture_load]
add_cell AND4x1_ASAP7_75t_L capture_load_gate [list A $select_high B $read_low C $word_n(1) D $word_0 Y $load]
set load_n [new_net capture_load_n]
add_cell INVx1_ASAP7_75t_L capture_load_inverter [list A $load Y $load_n]

set read_capture [new_net capture_read]
add_cell AND3x1_ASAP7_75t_L capture_read_gate [list A $select_high B $read_low C $word_1 Y $read_capture]
set read_frame_n [new_net capture_read_frame_n]
add_cell NAND2x1_ASAP7_75t_L capture_read_frame_gate [list A $read_capture B $word_n(0) Y $read_frame_n]
set read_position_n [new_net capture_read_position_n]
add_cell NAND2x1_ASAP7_75t_L capture_read_position_gate [list A $read_capture B $word_0 Y $read_position_n]

# CAPTURE REGISTERS
# Each register takes D = !reset & (load ? state : register), one AOI221 on the inverted state and the register's
# own inverted output. Scan and clock pins are connected at placement.
foreach {kind width source} [list frame 12 frame_n position 24 position_n] {
  for {set bit 0} {$bit < $width} {incr bit} {
    set name "u_time_base.capture_$kind\\\[$bit\\\]\$_SDFFE_PP0P_"
    set flop [add_cell SDFHx1_ASAP7_75t_L $name {}]
    set output [new_net "capture_${kind}_n_$bit"]
    [$flop findITerm QN] connect $output
    set next [new_net "capture_${kind}_next_$bit"]
    [$flop findITerm D] connect $next
    set state [set ${source}($bit)]
    add_cell AOI221x1_ASAP7_75t_L "capture_${kind}_hold_$bit" \
      [list A1 $load A2 $state B1 $load_n B2 $output C $core_reset Y $next]
    set capture_n($kind,$bit) $output
  }
}

# READ DATA SPLICE
# The released read multiplexer gives 0 at words 8'h46 and 8'h47, so each read data register's D takes an OR of
# its released cone and the new word terms.
for {set bit 0} {$bit < 24} {incr bit} {
  set term [new_net "capture_rdata_term_$bit"]
  if {$bit < 12} {
    add_cell OAI22x1_ASAP7_75t_L "capture_rdata_term_gate_$bit" \
      [list A1 $read_frame_n A2 $capture_n(frame,$bit) B1 $read_position_n B2 $capture_n(position,$bit) Y $term]
  } else {
    add_cell NOR2x1_ASAP7_75t_L "capture_rdata_term_gate_$bit" [list A $read_position_n B $capture_n(position,$bit) Y $term]
  }
  set data_pin [[$block findInst "time_rdata\\\[$bit\\\]\$_SDFF_PN0_"] findITerm D]
  set released [$data_pin getNet]
  set spliced [new_net "capture_rdata_next_$bit"]
  move_pin $data_pin $spliced
  add_cell OR2x2_ASAP7_75t_L "capture_rdata_or_$bit" [list A $released B $term Y $spliced]
}

# ADDRESS MAP SPLICE
# The slave's accept term (a mapped address and no core reset seen, the net below, checked against the RTL by
# equiv) takes the two new words: page 0 and PADDR[11:3] = 9'b0_0010_0011.
set accept_driver ""
foreach iterm [[flop_output {u_apb_slave.core_reset_sync$_DFF_P_}] getITerms] {
  set inst [$iterm getInst]
  if {[string match "INV*" [[$inst getMaster] getName]]} {
    set core_reset_seen [[$inst findITerm Y] getNet]
  }
}
set accept_released [$block findNet _06543_]
if {$accept_released eq "NULL" || ![string match "AOI21*" [[[[$accept_released getFirstOutput] getInst] getMaster] getName]]} {
  error "splice: the released accept term _06543_ is not the AOI21 output it was"
}
for {set bit 2} {$bit < 16} {incr bit} {
  set address($bit) [port_buffer_output "apb_paddr\[$bit\]"]
}
set high_set [new_net capture_address_high]
add_cell OR5x1_ASAP7_75t_L capture_address_high_gate \
  [list A $address(15) B $address(14) C $address(13) D $address(12) E $address(11) Y $high_set]
set low_set [new_net capture_address_low]
add_cell OR5x1_ASAP7_75t_L capture_address_low_gate \
  [list A $address(10) B $address(9) C $address(7) D $address(6) E $address(5) Y $low_set]
set clear [new_net capture_address_clear]
add_cell NOR3x1_ASAP7_75t_L capture_address_clear_gate [list A $high_set B $low_set C $core_reset_seen Y $clear]
set hit [new_net capture_address_hit]
add_cell AND4x1_ASAP7_75t_L capture_address_hit_gate \
  [list A $address(8) B $address(4) C $address(3) D $clear Y $hit]
set accept [new_net capture_accept]
foreach iterm [$accept_released getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin $iterm $accept
  }
}
add_cell OR2x2_ASAP7_75t_L capture_accept_or [list A $accept_released B $hit Y $accept]

# POWER AND REPORT
global_connect
set handle [open $report_dir/7_1_splice.txt w]
puts $handle "cells added [llength $::new_cells]"
foreach inst $::new_cells {
  puts $handle "cell [$inst getName] [[$inst getMaster] getName]"
}
puts $handle "nets changed or new [dict size $::changed_nets]"
foreach name [lsort [dict keys $::changed_nets]] {
  puts $handle "net $name"
}
close $handle
puts "splice: [llength $::new_cells] cells added, [dict size $::changed_nets] nets new or changed"

write_db $out_dir/7_1_splice.odb
write_verilog $out_dir/7_1_splice.v
