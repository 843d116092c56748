read_db $::env(PDN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set config $::env(ROOT)/signoff/kearsarge_ccb.power.toml

set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 STRAPS BY NET
# Only straps of 1 um and wider take a bump: pdngen also leaves 0.4 um M9 pieces along the die's west and east
# edges, which are no strap under a pad.
set m9 [[ord::get_db_tech] findLayer M9]
set min_strap_width [expr {1.0 * $dbu}]
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9 || [$wire getDX] < $min_strap_width} continue
      dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# POINTS UNDER EACH PAD
# Each rail has bumps 50 um apart in both directions, VSS offset by half a pitch in x and
# y from VDD, with the grid centred on the die. A bump feeds the grid through its 16 um
# pad, so a single point per bump overstates the drop under it. Instead, every M9 strap
# of the bump's net whose centre line lies under the pad gets a point every 2 um along
# that line inside the pad, from 1 um above the pad's lower edge to 1 um below its upper
# edge. With a strap of each net every 10 um, each pad covers one or two of them.
set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set first_x [expr {fmod($die_width / 2 + $shift * $bump_pitch, $bump_pitch)}]
  set first_y [expr {fmod($die_height / 2 + $shift * $bump_pitch, $bump_pitch)}]
  for {set bump_x $first_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set pad_left [expr {($bump_x - $pad_size / 2) * $dbu}]
      set pad_right [expr {($bump_x + $pad_size / 2) * $dbu}]
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        if {$x < $pad_left || $x > $pad_right} continue
        for {set offset [expr {1.0 - $pad_size / 2}]} {$offset <= $pad_size / 2 - 1.0} {set offset [expr {$offset + $point_step}]} {
          set y [expr {($bump_y + $offset) * $dbu}]
          if {$y < $y0 || $y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net lies under any of its bumps"
  }
  puts "$net: [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# REWRITE THE CONFIGURATION
# Everything below the marker line is replaced, and the rest of the file is kept.
set handle [open $config r]
set text [read $handle]
close $handle
set marker "# BUMP FEED POINTS"
set cut [string first $marker $text]
if {$cut < 0} {
  error "$config has no '$marker' line"
}
set head [string range $text 0 [expr {$cut - 1}]]
set handle [open $config w]
puts -nonewline $handle $head
puts $handle $marker
puts $handle "# Written by flow/top/bump_sources.tcl from the power grid. Do not edit by hand."
puts $handle {[power]}
puts $handle [join $lines "\n"]
close $handle
