# BALANCE WINDOW
# Bounds of the spine's register mean less the partitions' register mean on the extracted top, in ps, within
# which every partition port group keeps at least 6 ps of its budget, early at FF and late at SS (plan.rst, Clock
# balance). The tightest group could keep at most 7.6 ps, so the window is 3.2 ps wide at FF.
set balance_window {slow {-47.5 1.9} fast {-12.4 -9.2}}

# The tree stage's placement estimate puts the spine 1.5 ps later at SS and 2.1 ps earlier at FF against the
# partitions than the extraction of the routed top does (release 1.1), so its offsets are corrected by that much.
set balance_correction {slow -1.5 fast 2.1}

# Least distance of the offsets {corner ps} inside the window's bounds, negative outside.
proc balance_spare {offsets} {
  global balance_window
  set spare 1e9
  dict for {corner bounds} $balance_window {
    lassign $bounds low high
    set offset [dict get $offsets $corner]
    set spare [expr {min($spare, $offset - $low, $high - $offset)}]
  }
  return $spare
}

# Which way the offsets lie from the window: below, inside, above, or split (below at one corner and above at the
# other), which no chain at the root can mend. Below means the spine is early.
proc balance_position {offsets} {
  global balance_window
  set below 0
  set above 0
  dict for {corner bounds} $balance_window {
    lassign $bounds low high
    set offset [dict get $offsets $corner]
    if {$offset < $low} {
      set below 1
    } elseif {$offset > $high} {
      set above 1
    }
  }
  if {$below && $above} {
    return split
  }
  expr {$below ? "below" : ($above ? "above" : "inside")}
}

# BALANCE CHAIN
# The balance buffers (clock_balance_N) form a chain from the core_clk pin's net on the earlier side, ahead of
# the spine tree's root buffers or ahead of the partition trunk's root. The last of the chain drives that side's
# root loads.
proc balance_chain {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_balance_(\d+)$} [$inst getName] -> number]} {
      lappend chain [list $number $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}
}

proc trunk_root_input {} {
  set root [[ord::get_db_block] findInst partition_clock_root]
  if {$root eq "NULL"} {
    error "clock balance: no partition_clock_root"
  }
  $root findITerm A
}

# spine, partitions or none
proc balance_side {} {
  set chain [balance_chain]
  if {![llength $chain]} {
    return none
  }
  set net [[[lindex $chain end] findITerm Y] getNet]
  expr {[[trunk_root_input] getNet] eq $net ? "partitions" : "spine"}
}

# The net that the side's root loads are on, and those loads.
proc balance_loads {side} {
  set chain [balance_chain]
  set trunk [trunk_root_input]
  if {[llength $chain]} {
    set net [[[lindex $chain end] findITerm Y] getNet]
  } else {
    set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set is_trunk [expr {[$iterm getInst] eq [$trunk getInst]}]
    if {($side eq "partitions") == $is_trunk} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "clock balance: no $side root load on [$net getName]"
  }
  list $net $loads
}

# Puts one more buffer at the end of the chain, at the given location, and returns it.
proc add_balance_buffer {side master x y} {
  set block [ord::get_db_block]
  if {[balance_side] ni [list none $side]} {
    error "clock balance: the chain is on the [balance_side] side, not the $side side"
  }
  lassign [balance_loads $side] net loads
  set number 1
  foreach inst [balance_chain] {
    regexp {(\d+)$} [$inst getName] -> last
    set number [expr {max($number, $last + 1)}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$number]
  set output [odb::dbNet_create $block clock_balance_${number}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes the last buffer out of the chain and returns the name of the net that its loads are moved to.
proc remove_balance_buffer {} {
  set chain [balance_chain]
  if {![llength $chain]} {
    error "clock balance: no balance buffer to remove"
  }
  set buffer [lindex $chain end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input getName
}

# The chain's masters, shortened, for the reports.
proc balance_chain_text {} {
  set names [lmap inst [balance_chain] {string map {_ASAP7_75t_ .} [[$inst getMaster] getName]}]
  expr {[llength $names] ? [join $names ,] : "none"}
}

# The kit's buffers that a trim may give the last buffer: every drive strength at the Vts that the flow times.
proc balance_trim_masters {} {
  global repair_vts
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      foreach vt $repair_vts {
        if {[regexp "^BUFx\\d+f?_ASAP7_75t_[string index $vt 0]\$" $name]} {
          lappend masters $name
        }
      }
    }
  }
  lsort -unique -dictionary $masters
}

# The chain's masters and side, to record a step and to set the chain back to it.
proc balance_state {} {
  list [balance_side] [lmap inst [balance_chain] {[$inst getMaster] getName}]
}

# New buffers stand on the chain's last buffer, or on the trunk's root, and are legalized later.
proc add_balance_step {side master} {
  set chain [balance_chain]
  set anchor [expr {[llength $chain] ? [lindex $chain end] : [[trunk_root_input] getInst]}]
  add_balance_buffer $side $master {*}[$anchor getLocation]
}

proc set_balance_state {state} {
  lassign $state side masters
  if {[balance_side] ni [list none $side]} {
    while {[llength [balance_chain]]} {
      remove_balance_buffer
    }
  }
  while {[llength [balance_chain]] > [llength $masters]} {
    remove_balance_buffer
  }
  while {[llength [balance_chain]] < [llength $masters]} {
    add_balance_step $side [lindex $masters [llength [balance_chain]]]
  }
  foreach inst [balance_chain] master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# STEP RECORD
# One line per measured chain: the spine's and the partitions' register means as measured, and the offset that
# is judged against the window, at SS and FF, with its spare.
set balance_steps {}

proc record_balance_step {label balance offsets} {
  global balance_steps
  set line [format "%-8s %-44s" $label [balance_chain_text]]
  foreach corner {slow fast} {
    append line [format " %8.1f %8.1f %8.1f" [dict get $balance $corner spine] [dict get $balance $corner partitions] \
      [dict get $offsets $corner]]
  }
  set spare [balance_spare $offsets]
  append line [format " %7.1f" $spare]
  lappend balance_steps $line
  puts "clock balance: $line"
  list $offsets $spare
}

proc write_balance_report {file_name note} {
  global balance_steps balance_window
  set handle [open $file_name w]
  puts $handle $note
  puts $handle "Window of the offset (spine less partitions) in ps: {$balance_window}. Spare is the least distance\
    inside it, negative outside."
  puts $handle [format "%-8s %-44s %8s %8s %8s %8s %8s %8s %7s" step chain "SS spine" "SS part" "SS offs" \
    "FF spine" "FF part" "FF offs" spare]
  foreach line $balance_steps {
    puts $handle $line
  }
  close $handle
}

# CHAIN SEARCH
# measure is a command that takes a step's label, measures the chain as it stands and returns {offsets spare}.
# One buffer (coarse) is added on the earlier side at each step, or the last one taken off where the chain
# stands on the other side, until a step lies inside the window or crosses it. After a crossing the last buffer
# of the longer chain of the two around the window takes each of the kit's buffers in turn, then, where none of
# those lands inside, the last buffer of the shorter one, and then the buffer before the last in the best chain
# so far. The chain with the most to spare is kept, so a chain inside the window wins over every chain outside
# it. Returns the spare of the chain that is kept.
proc balance_search {measure coarse} {
  lassign [{*}$measure start] offsets spare
  set states [list [list $spare [balance_state]]]
  set start [balance_position $offsets]
  if {$start eq "split"} {
    error "clock balance: the offsets {$offsets} lie below the window at one corner and above it at the other"
  }
  if {$start eq "inside"} {
    return $spare
  }
  set later [expr {$start eq "below" ? "spine" : "partitions"}]

  # COARSE STEPS
  set crossed 0
  for {set step 1} {!$crossed} {incr step} {
    if {$step > 12} {
      error "clock balance: 12 steps leave the offsets at {$offsets}"
    }
    set before [balance_state]
    if {[balance_side] in [list none $later]} {
      add_balance_step $later $coarse
    } else {
      remove_balance_buffer
    }
    lassign [{*}$measure "step $step"] offsets spare
    lappend states [list $spare [balance_state]]
    set position [balance_position $offsets]
    if {$position eq "inside"} {
      return $spare
    }
    set crossed [expr {$position ne $start}]
  }

  # TRIM
  if {[llength [lindex $before 1]] > [llength [balance_chain]]} {
    set_balance_state $before
  }
  lassign [balance_state] side longer
  set trims [list $longer [lrange $longer 0 end-1] best]
  foreach trim $trims position {1 1 2} {
    if {$trim eq "best"} {
      set trim [lindex [lsort -real -decreasing -index 0 $states] 0 1 1]
    }
    set index [expr {[llength $trim] - $position}]
    if {$index < 0} continue
    set_balance_state [list $side $trim]
    set inst [lindex [balance_chain] $index]
    foreach master [balance_trim_masters] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      lassign [{*}$measure "trim [expr {$index + 1}]"] offsets spare
      lappend states [list $spare [balance_state]]
    }
    if {[lindex [lsort -real -decreasing -index 0 $states] 0 0] >= 0} break
  }
  set best [lindex [lsort -real -decreasing -index 0 $states] 0]
  set_balance_state [lindex $best 1]
  lassign [{*}$measure kept] offsets spare
  return $spare
}
