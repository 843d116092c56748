source $::env(ROOT)/flow/common/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the partition's supply pins. They run between the reserved M6 bands, never in them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset] -extend_to_boundary

# RAIL ENDS BESIDE THE SRAMS
# The rows stop at each SRAM's halo, and inside the SRAMs' height the core straps over the macro are cut, so the
# rails between a halo and the nearest strap pair (2.3 to 3.1 um) would be fed from that pair alone. A clock
# buffer near the halo then set the worst drop. One more pair at the halo end of each such stretch feeds those
# rails from both ends. Its outer strap stands one site inside the row end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width [dict get $m5_strap width]
set pair_width [expr {2 * $strap_width + [dict get $m5_strap spacing]}]
set core_x [[$block getCoreArea] xMin]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set rail_end_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set sram [$inst getBBox]
  set west_end {}
  set east_start {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$sram yMin] || [$box yMin] >= [$sram yMax]} continue
    if {[$box xMax] <= [$sram xMin]} { lappend west_end [$box xMax] }
    if {[$box xMin] >= [$sram xMax]} { lappend east_start [$box xMin] }
  }
  if {$west_end eq {} || $east_start eq {}} {
    error "SRAM [$inst getName] has no rows on both sides"
  }
  set inset [expr {$site_width + $pair_width}]
  lappend rail_end_pairs [expr {[tcl::mathfunc::max {*}$west_end] / double($dbu) - $inset + $strap_width / 2.0}]
  lappend rail_end_pairs [expr {[tcl::mathfunc::min {*}$east_start] / double($dbu) + $site_width + $strap_width / 2.0}]
}
foreach centre [lsort -real -unique $rail_end_pairs] {
  puts "rail-end strap pair at x [format %.3f $centre] um"
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [expr {$centre - $core_x / double($dbu)}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro. Its M5 straps are four times as dense as the core's,
# because each SRAM draws its current through a 8.36 um wide window.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [expr {[dict get $m5_strap pitch] / 4}] -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY CHECKS
source $::env(ROOT)/flow/common/checks.tcl
check_supply_pins
check_grid

write_db $build_dir/3_pdn.odb
