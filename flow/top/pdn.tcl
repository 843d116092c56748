source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
set out_dir $::env(OUT_DIR)

read_views slow
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION M6 PINS
# The partition's supply pins are pairs of M6 straps across its whole width. Their pitch
# and the place of the first pair are read from the abstract.
set m6 [$tech findLayer M6]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partition_master [[lindex $partitions 0] getMaster]
set pin_spans {}
foreach net {VDD VSS} {
  foreach mpin [[$partition_master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m6 || [$shape getDX] < [$partition_master getWidth]} continue
      lappend pin_spans [list [$shape yMin] [$shape yMax] $net]
    }
  }
}
set pin_spans [lsort -integer -index 0 -unique $pin_spans]
if {[llength $pin_spans] < 4} {
  error "the partition abstract has [llength $pin_spans] full-width M6 supply pins"
}

set pair_bottom [lindex $pin_spans 0 0]
set pair_top [lindex $pin_spans 1 1]
set first_net [lindex $pin_spans 0 2]
set strap_pitch [expr {[lindex $pin_spans 2 0] - $pair_bottom}]
set pair_height [expr {$pair_top - $pair_bottom}]
foreach {lower upper} $pin_spans {
  if {([lindex $lower 0] - $pair_bottom) % $strap_pitch != 0 || [lindex $lower 2] ne $first_net} {
    error "partition M6 supply pins are not pairs at one pitch"
  }
}
puts "partition M6 pins: [microns $pair_height] um pairs every [microns $strap_pitch] um, $first_net below"

# SPINE AND EDGE STRIPS
# Rails on M1 and M2, M5 and M6 straps as in the partition.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid top -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

# M9
# M9 carries the current from the bumps. Each net has a 1.6 um strap every 10 um, so
# every 16 um bump pad covers at least one strap of its own net.
set m9_pitch 10.0
set m9_width 1.6
set m9_offset 2.5
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# CONNECTIONS
# The M9 straps reach M6 by stacks through M7 and M8 at each crossing of one net. The
# via arrays above M6 need wider cut pitches than pdngen's default to meet the V6 and V8
# spacing rules, so the stack takes the wider V8 pitch at every level.
set stack_cut_pitch {0.114 0.114}
# The stack's M7 landing may be at most 0.64 um wide (M7.W.2). With the V7 enclosure of 0.128 um,
# four cuts at the 0.114 um pitch give 0.630 um.
set stack_columns 4
# The spine and edge strips hold about 44,000 um2 of rows at a few percent use. At pdngen's default a V1 cut joins
# the M1 and M2 rails every 0.036 um, 4.9 million cuts that the detailed router checks in every pass. One cut every
# 0.432 um (eight sites) keeps the rails joined at every cell's width and takes a twelfth of them.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch {0.432 0.432}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# PARTITIONS
# Every crossing of a top M9 strap with a partition M6 supply pin of the same net gets a
# stack, landing on M7 and M8 on the way.
define_pdn_grid -name partition -macro -cells [$partition_master getName] -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# ASAP7's M6 and M8 both run horizontally, so an M8 strap would sit right over the M6
# pins below it and take the landing of every M9-to-M6 stack there. Over each partition
# the M8 straps lie in the gaps between its M6 pairs, one net to a gap in turn, where
# they carry current between the M9 straps and cover no stack. They belong to the
# partition's grid, which places them by the copy's own origin in every row.
set m8_width 1.6
set gap_bottom [microns $pair_top]
set gap_top [microns [expr {$pair_bottom + $strap_pitch}]]
set m8_margin [expr {($gap_top - $gap_bottom - $m8_width) / 2}]
if {$m8_margin < 0.5} {
  error "the gap between M6 pairs leaves [format %.3f $m8_margin] um beside an M8 strap"
}
set m8_pitch [expr {2 * [microns $strap_pitch]}]
set m8_offset [expr {($gap_bottom + $gap_top) / 2}]
foreach net {VDD VSS} shift [list 0 [microns $strap_pitch]] {
  add_pdn_stripe -grid partition -layer M8 -nets $net -width $m8_width -pitch $m8_pitch -offset [expr {$m8_offset + $shift}]
}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

# SRAM PAIR STRAPS
# Over each SRAM pair a strap of the other net is added a quarter pitch after each base
# strap, which halves the M9 pitch there. The pairs draw about twice the partition's mean
# current density. Both pairs of a partition stand at its mid-width, two 8.36 um macros
# with an 18 um gap between them. The base grid starts with VSS, so the added VDD straps
# lie 5 um and the added VSS straps 10 um past a multiple of the pitch. They are 1.2 um
# wide, which keeps the 1.0 um spacing that M9 needs beside a strap over 1 um wide.
# pdngen drops a second M9 pattern in the core grid, and one in the partition's grid
# left the partition pins' M1 ends unconnected, so these straps are drawn here, with an
# M8-to-M9 via at each crossing of an M8 strap of their net.
set pair_half_width [expr {8.36 + 18.0 / 2}]
set sram_strap_width [expr {round(1.2 * $dbu)}]
set m9 [$tech findLayer M9]
set m8 [$tech findLayer M8]
set template ""
set m8_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$template eq "" && $via ne "NULL" && [$via getBottomLayer] eq $m8 && [$via getTopLayer] eq $m9} {
          set template $via
        }
      } elseif {[$wire getTechLayer] eq $m8} {
        dict lappend m8_straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
if {$template eq ""} {
  error "the grid has no M8-to-M9 via to take the SRAM straps' vias from"
}
set params [$template getViaParams]
set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set columns [expr {($sram_strap_width - [$params getXCutSize]) / $cut_pitch + 1}]
$params setNumCutCols $columns
$params setXTopEnclosure [expr {($sram_strap_width - ($columns - 1) * $cut_pitch - [$params getXCutSize]) / 2}]
set sram_via [odb::dbVia_create $block via8_9_sram_strap]
$sram_via setViaGenerateRule [$template getViaGenerateRule]
$sram_via setViaParams $params

set sram_straps 0
set sram_vias 0
foreach inst $partitions {
  set box [$inst getBBox]
  set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set left [expr {$middle - $pair_half_width}]
  set right [expr {$middle + $pair_half_width}]
  foreach net {VDD VSS} shift [list [expr {$m9_pitch / 4}] [expr {3 * $m9_pitch / 4}]] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set first [expr {ceil(($left - $m9_offset - $shift) / $m9_pitch) * $m9_pitch + $m9_offset + $shift}]
    for {set x $first} {$x <= $right} {set x [expr {$x + $m9_pitch}]} {
      set centre [expr {round($x * $dbu)}]
      odb::dbSBox_create $swire $m9 [expr {$centre - $sram_strap_width / 2}] [$box yMin] \
        [expr {$centre + $sram_strap_width / 2}] [$box yMax] STRIPE
      incr sram_straps
      foreach strap [dict get $m8_straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$centre < $x0 || $centre > $x1 || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
        odb::dbSBox_create $swire $sram_via $centre [expr {($y0 + $y1) / 2}] STRIPE
        incr sram_vias
      }
    }
  }
}
puts "SRAM pair straps: $sram_straps M9 straps with $sram_vias vias to M8"

# CHECKS
source $::env(ROOT)/flow/common/checks.tcl
check_supply_pins
check_grid

write_db $out_dir/2_pdn.odb
