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
