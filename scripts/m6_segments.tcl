source $::env(ROOT)/flow/common/settings.tcl

set top_db $::env(TOP_DB)
set ir_dir $::env(PARTITION_IR_DIR)
set output $::env(OUTPUT)
set level_reports $::env(LEVEL_REPORTS)
foreach file [concat [list $top_db $ir_dir/VDD.current.csv $ir_dir/VSS.current.csv] $level_reports] {
  if {![file readable $file]} {
    error "m6 segments: $file is missing"
  }
}
read_db $top_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

# PARTITION M6 STRAPS
# The supply pins of the abstract that span the partition's whole width, in its own coordinates.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "m6 segments: the top has [llength $partitions] partitions, not 8"
}
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set straps {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m6 || [$shape getDX] < $width} continue
      lappend straps [list $net [$shape yMin] [$shape yMax]]
    }
  }
}
set straps [lsort -unique $straps]
if {[llength $straps] < 4} {
  error "m6 segments: the abstract has [llength $straps] full-width M6 supply pins"
}

# STACKS
# Every via of a supply net's special wiring whose lower layer is M6 and which lands on a
# partition strap of that net is a feed point of that strap. Positions are turned into the
# partition's own x, so that a mirrored copy is read against the same loads.
set stacks {}
foreach inst $partitions {
  set box [$inst getBBox]
  set mirrored [string match *MY* [$inst getOrient]]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        if {[$wire getTechVia] ne "NULL"} {
          set bottom [[$wire getTechVia] getBottomLayer]
        } else {
          set bottom [[$wire getBlockVia] getBottomLayer]
        }
        if {$bottom ne $m6} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set local_x [expr {$mirrored ? [$box xMax] - $x : $x - [$box xMin]}]
        set local_y [expr {$y - [$box yMin]}]
        foreach strap $straps {
          lassign $strap strap_net low high
          if {$strap_net eq $net && $local_y >= $low && $local_y <= $high} {
            dict lappend stacks [list [$inst getName] $net $low] $local_x
          }
        }
      }
    }
  }
}
foreach key [dict keys $stacks] {
  dict set stacks $key [lsort -real -unique [dict get $stacks $key]]
}
if {[dict size $stacks] != 8 * [llength $straps]} {
  error "m6 segments: [dict size $stacks] of [expr {8 * [llength $straps]}] partition straps have a stack"
}

# LOADS
# The partition's own drop run feeds each M6 strap over its whole length, so the current in each
# M5 to M6 via is what the cells under that via draw from the strap.
set loads {}
foreach net {VDD VSS} {
  set handle [open $ir_dir/$net.current.csv]
  gets $handle header
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    error "m6 segments: $net.current.csv has the header '$header'"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "m6 segments: line not understood in $net.current.csv: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[lsort [list $layer0 $layer1]] ne {M5 M6}} continue
    set y [expr {round(($layer0 eq "M6" ? $y0 : $y1) * $dbu)}]
    set x [expr {round($x0 * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap strap_net low high
      if {$strap_net eq $net && $y >= $low && $y <= $high} {
        dict lappend loads [list $net $low] [list $x [expr {abs($current)}]]
        set found 1
      }
    }
    if {!$found} {
      error "m6 segments: an M5 to M6 via of $net at ($x0, $y0) lies on no full-width strap"
    }
  }
  close $handle
}
if {[dict size $loads] != [llength $straps]} {
  error "m6 segments: [dict size $loads] of [llength $straps] straps carry current"
}

# DROP ALONG EACH STRAP
# Each stack holds its strap at the voltage above it. Between two stacks a load's current
# returns through both, and beyond the last stack it returns through that one alone.
set sheet_ohms 0.38
set strap_width [expr {double([lindex $straps 0 2] - [lindex $straps 0 1]) / $dbu}]
set ohms_per_um [expr {$sheet_ohms / $strap_width}]

proc drop_at {x feeds strap_loads ohms_per_um dbu} {
  set left ""
  set right ""
  foreach feed $feeds {
    if {$feed <= $x} { set left $feed }
    if {$feed >= $x && $right eq ""} { set right $feed }
  }
  set volts 0.0
  foreach load $strap_loads {
    lassign $load position current
    if {$left ne "" && $right ne ""} {
      if {$right == $left || $position < $left || $position > $right} continue
      set near [expr {min($x, $position) - $left}]
      set far [expr {$right - max($x, $position)}]
      set volts [expr {$volts + $current * $ohms_per_um * $near * $far / double($right - $left) / $dbu}]
    } elseif {$right ne ""} {
      if {$position > $right} continue
      set volts [expr {$volts + $current * $ohms_per_um * ($right - max($x, $position)) / $dbu}]
    } else {
      if {$position < $left} continue
      set volts [expr {$volts + $current * $ohms_per_um * (min($x, $position) - $left) / $dbu}]
    }
  }
  return $volts
}

set worst {0.0}
set lines {}
foreach key [lsort [dict keys $stacks]] {
  lassign $key inst net low
  set feeds [dict get $stacks $key]
  set strap_loads [dict get $loads [list $net $low]]
  set strap_worst {0.0 0}
  foreach load $strap_loads {
    set x [lindex $load 0]
    set volts [drop_at $x $feeds $strap_loads $ohms_per_um $dbu]
    if {$volts > [lindex $strap_worst 0]} {
      set strap_worst [list $volts $x]
    }
  }
  lassign $strap_worst volts x
  set gaps {}
  foreach a [lrange $feeds 0 end-1] b [lrange $feeds 1 end] {
    lappend gaps [expr {double($b - $a) / $dbu}]
  }
  lappend lines [format "%-16s %-3s y %7.3f  stacks %2d  widest gap %5.2f um  worst %.3f mV at x %6.3f" \
    $inst $net [expr {double($low) / $dbu}] [llength $feeds] [tcl::mathfunc::max {*}$gaps] [expr {$volts * 1000}] \
    [expr {double($x) / $dbu}]]
  if {$volts > [lindex $worst 0]} {
    set worst [list $volts $inst $net [expr {double($low) / $dbu}] [expr {double($x) / $dbu}]]
  }
}

# RESULT
set supply 0.70
lassign $worst volts inst net y x
set percent [expr {100.0 * $volts / $supply}]
set handle_out [open $output w]
puts $handle_out "M6 drop between the top's via stacks, from [file normalize $ir_dir] and [file normalize $top_db]"
puts $handle_out "sheet resistance [format %.3f $sheet_ohms] ohm, strap width [format %.3f $strap_width] um, supply $supply V"
foreach line $lines {
  puts $handle_out $line
}
puts $handle_out [format "worst M6 drop %.3f mV (%.3f%%) on %s %s, strap at y %.3f, x %.3f" [expr {$volts * 1000}] $percent $inst $net $y $x]

# BOTH LEVELS
# Each level's own drop is its sign-off figure. The three drops add, and the specification allows 3% in all.
set level_drops {}
foreach report $level_reports {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {"ir_drop_pct":\s*([0-9.eE+-]+)} $text -> level_percent]} {
    error "m6 segments: $report gives no ir_drop_pct"
  }
  lappend level_drops $level_percent
  puts $handle_out [format "sign-off drop %.3f%% from %s" $level_percent $report]
}
set total [expr {$percent + [tcl::mathop::+ {*}$level_drops]}]
puts $handle_out [format "total %.3f%% against 3%%" $total]
close $handle_out
puts [format "m6 segments: worst M6 drop %.3f mV (%.3f%%) on %s %s, strap at y %.3f, x %.3f" [expr {$volts * 1000}] $percent $inst $net $y $x]
puts [format "m6 segments: total drop %.3f%% with both levels' own" $total]
if {$total > 3.0} {
  error [format "m6 segments: total drop %.3f%% is over 3%%" $total]
}
