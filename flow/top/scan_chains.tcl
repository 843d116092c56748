# Chains of the top: spine flops in location order, partition chains and lockup latches.
# Names of the form u_partition_w3/scan_in[2] stand for a partition chain in the plans.
set lockup_master DLLx1_ASAP7_75t_L
set partition_chains 8
set partition_scan_report $::env(PARTITION_SCAN_REPORT)

proc partition_instances {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  return $partitions
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# The flop whose D a flop's QN reaches through buffers and inverters alone.
proc data_successor {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Synchronizers among the flops, as a dictionary from first stage to second stage.
proc synchronizer_pairs {flops} {
  set pairs {}
  foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} continue
    set second [data_successor $inst]
    if {$second eq "" || $second ni $flops} {
      error "scan: the second stage of [$inst getName] is not on the same clock"
    }
    dict set pairs $inst $second
  }
  return $pairs
}

# Puts each synchronizer's second stage right behind its first stage, so that the first
# stage feeds only its own second stage and never ends a chain. The second stages must
# not be among the members yet.
proc keep_synchronizers_together {members pairs} {
  set ordered {}
  foreach member $members {
    lappend ordered $member
    if {[dict exists $pairs $member]} {
      lappend ordered [dict get $pairs $member]
    }
  }
  return $ordered
}

# Splits a location-ordered list into count parts whose lengths differ by one at most.
proc split_even {items count} {
  set parts {}
  set total [llength $items]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    lappend parts [lrange $items $first [expr {$first + $length - 1}]]
    incr first $length
  }
  return $parts
}

# Disconnects an input pin, and removes its old driver once that drives nothing.
proc release_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL"} {
    scan_remove_idle_driver $net
  }
}

# A lockup latch next to a partition scan pin, on the partition's side of the spine.
proc add_lockup {name iterm clock_net data_net} {
  global lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$iterm getAvgXY] found x y
  set partition_box [[$iterm getInst] getBBox]
  set inward [expr {$x > ([$partition_box xMin] + [$partition_box xMax]) / 2 ? 2000 : -2000}]
  $latch setLocation [expr {$x + $inward}] $y
  $latch setPlacementStatus PLACED
  return $output
}

# Threads one chain through its members: flops, and partition chains named by their scan input.
proc thread_chain {chain in_port out_port members clock_net} {
  set block [ord::get_db_block]
  set previous [$block findBTerm $in_port]
  set net [$previous getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $previous connect $net
  }
  set crossings 0
  foreach member $members {
    if {[regexp {^(\S+)/scan_in\[(\d+)\]$} $member -> partition_name index]} {
      set partition [$block findInst $partition_name]
      set scan_input [$partition findITerm "scan_in\[$index\]"]
      set net [add_lockup "scan_lockup_${chain}_[incr crossings]" $scan_input $clock_net $net]
      release_input $scan_input
      $scan_input connect $net
      set scan_output [$partition findITerm "scan_out\[$index\]"]
      set net [scan_net_of $scan_output "${partition_name}_scan_out_$index"]
      set net [add_lockup "scan_lockup_${chain}_[incr crossings]" $scan_output $clock_net $net]
    } else {
      set scan_input [$member findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [scan_net_of [$member findITerm QN] "[$member getName]_scan_out"]
    }
  }
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term connect $net
  if {$old_net ne "NULL"} {
    scan_remove_idle_driver $old_net
  }
}

# Output polarity of each partition chain against its scan input, from the partition's own report.
proc partition_chain_inversions {} {
  global partition_scan_report
  if {![file exists $partition_scan_report]} {
    error "scan: no partition chain report at $partition_scan_report"
  }
  set inversions {}
  set handle [open $partition_scan_report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+end\s+(yes|no)\s} $line -> chain inverted]} {
      dict set inversions $chain [expr {$inverted eq "yes"}]
    }
  }
  close $handle
  return $inversions
}

# The chain order report, traced from the netlist through buffers, inverters, lockup latches
# and partition chains. A line says whether the bit that reaches its element is the complement
# of the bit at the chain's scan input. Lockup latches take no position of their own.
proc report_top_scan_chains {in_ports out_ports file_name} {
  set block [ord::get_db_block]
  set partition_inversions [partition_chain_inversions]
  set handle [open $file_name w]
  puts $handle [format "%-5s %-8s %-9s %-7s %s" chain position inverted kind element]
  set spine_count 0
  set partition_count 0
  for {set chain 0} {$chain < [llength $in_ports]} {incr chain} {
    set in_port [lindex $in_ports $chain]
    set out_port [lindex $out_ports $chain]
    set net [[$block findBTerm $in_port] getNet]
    set inversions 0
    set position 0
    while 1 {
      set next [top_scan_next $net 0 $out_port]
      if {[llength $next] != 1} {
        close $handle
        error "scan: chain $chain reaches [llength $next] stages after position $position"
      }
      lassign [lindex $next 0] kind object steps
      incr inversions $steps
      set polarity [expr {$inversions % 2 ? "yes" : "no"}]
      switch $kind {
        port {
          puts $handle [format "%-5d %-8s %-9s %-7s %s" $chain end $polarity port [$object getName]]
          break
        }
        latch {
          puts $handle [format "%-5d %-8s %-9s %-7s %s" $chain - $polarity lockup [$object getName]]
          set net [[$object findITerm Q] getNet]
        }
        partition {
          regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
          set inst [$object getInst]
          set length [partition_chain_length $index]
          puts $handle [format "%-5d %-8s %-9s %-7s %s" $chain "$position+$length" $polarity chain "[$inst getName] scan_in\[$index\] to scan_out\[$index\]"]
          incr position $length
          incr partition_count $length
          incr inversions [dict get $partition_inversions $index]
          set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }
        flop {
          puts $handle [format "%-5d %-8d %-9s %-7s %s" $chain $position $polarity flop [string map {\\ ""} [$object getName]]]
          incr position
          incr spine_count
          incr inversions
          set net [[$object findITerm QN] getNet]
        }
      }
    }
    puts "scan: chain $chain traced, $position flops, output [expr {$inversions % 2 ? "inverted" : "true"}]"
  }
  close $handle
  return [list $spine_count $partition_count]
}

# Flops in a partition chain, from the partition's own report.
proc partition_chain_length {index} {
  global partition_scan_report partition_lengths
  if {![info exists partition_lengths]} {
    set partition_lengths {}
    set handle [open $partition_scan_report]
    while {[gets $handle line] >= 0} {
      if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain position]} {
        dict set partition_lengths $chain [expr {$position + 1}]
      }
    }
    close $handle
  }
  dict get $partition_lengths $index
}

# Next stage of a chain net: {kind object inversions}, kind being flop, latch, partition or port.
# Repair may have resized a lockup latch, so any DLL drive strength counts.
proc top_scan_next {net inversions out_port} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition $iterm $inversions]
      }
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[string match DLLx* [$master getName]] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set found [concat $found [top_scan_next [$output getNet] [expr {$inversions + ($kind eq "INV")}] $out_port]]
    }
  }
  return $found
}
