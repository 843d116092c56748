source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
set out_dir $::env(OUT_DIR)

read_views slow
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND EDGE STRIPS
# Rails on M1 and M2, M5 and M6 straps as in the partition. M5 and M6 stop at the
# partitions, whose abstract blocks both layers.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# WHOLE DIE
# M9 carries the current from the bumps. Each net has a 1.6 um strap every 10 um, so
# every 16 um bump pad covers at least one strap of its own net.
set m9_pitch 10.0
set m9_width 1.6
set m9_offset 2.5
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# Over each SRAM pair a strap of the other net is added a quarter pitch after each base
# strap, which halves the M9 pitch there. The pairs draw about twice the partition's mean
# current density. Both pairs of a partition stand at its mid-width, two 8.36 um macros
# with an 18 um gap between them, so the columns lie alike in both orientations.
set pair_half_width [expr {8.36 + 18.0 / 2}]
set sram_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *0 [$inst getName]]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend sram_columns [list [expr {$middle - $pair_half_width}] [expr {$middle + $pair_half_width}]]
}
foreach column $sram_columns {
  lassign $column left right
  foreach net {VSS VDD} shift [list [expr {$m9_pitch / 4}] [expr {3 * $m9_pitch / 4}]] {
    set first [expr {ceil(($left - $m9_offset - $shift) / $m9_pitch) * $m9_pitch + $m9_offset + $shift}]
    set count [expr {int(floor(($right - $first) / $m9_pitch)) + 1}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $m9_pitch -offset $first -number_of_straps $count
  }
}

# CONNECTIONS
# The M9 straps reach the M6 straps by stacks that land on M7 and M8 at each crossing.
# V6 arrays need a wider cut pitch than pdngen's default to meet the via spacing rule.
# M8 carries no straps yet. An M8 strap over an M6 strap or pin of the other net takes the
# landing of every stack beneath it, and pdngen then leaves those M6 pieces unconnected.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.078 0.078}

# PARTITIONS
# Every crossing of a top M9 strap with a partition M6 supply pin of the same net gets a
# via stack, landing on M7 and M8 on the way.
define_pdn_grid -name partition -macro -cells ccb_partition -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch {0.078 0.078}

pdngen

write_db $out_dir/2_pdn.odb
