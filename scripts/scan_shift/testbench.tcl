if {[llength $argv] != 3 && [llength $argv] != 5} {
  puts "scan_shift: FAIL, usage: testbench.tcl OUT_DIR FACTS REPORT ?BLOCK_FACTS BLOCK_REPORT?"
  exit 1
}
lassign $argv out_dir facts_file report_file block_facts_file block_report_file

set failures {}
proc fail {message} {
  global failures
  puts "scan_shift: FAIL, $message"
  lappend failures $message
}

proc read_lines {file_name} {
  if {![file readable $file_name]} {
    puts "scan_shift: FAIL, $file_name cannot be read"
    exit 1
  }
  set handle [open $file_name]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# NETLIST FACTS
# Returns a dict: design, ports (name to direction), and a dict of names for each cell kind.
proc read_facts {file_name} {
  set facts [dict create design "" ports {} flop {} latch {} clock_gate {} memory {} block {}]
  foreach line [read_lines $file_name] {
    if {[regexp {^design (\S+)$} $line -> name]} {
      dict set facts design $name
    } elseif {[regexp {^port (\S+) (input|output|inout)$} $line -> name direction]} {
      dict set facts ports $name $direction
    } elseif {[regexp {^(flop|latch|clock_gate|memory|block) (\S+) (\S+)$} $line -> kind master name]} {
      dict set facts $kind $name $master
    } else {
      puts "scan_shift: FAIL, $file_name: line not understood: $line"
      exit 1
    }
  }
  return $facts
}

# CHAIN REPORT
# Two layouts are read: a block's (chain, position, inverted, instance) and a top's, which adds a kind
# column with lockup latches and threaded block chains. Returns a dict from chain to its list of rows,
# each row {flop position inverted name}, {lockup inverted name}, {segment start length inverted
# instance index} or {end inverted port}.
proc read_report {file_name} {
  set lines [read_lines $file_name]
  set header [regexp -all -inline {\S+} [lindex $lines 0]]
  if {$header eq {chain position inverted instance}} {
    set layout block
  } elseif {$header eq {chain position inverted kind element}} {
    set layout top
  } else {
    puts "scan_shift: FAIL, $file_name: header not understood: [lindex $lines 0]"
    exit 1
  }
  set chains [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set row {}
    if {$layout eq "block"} {
      if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)$} $line -> chain position inverted name]} {
        set row [list flop $position [expr {$inverted eq "yes"}] $name]
      } elseif {[regexp {^(\d+)\s+end\s+(yes|no)\s+(\S+)$} $line -> chain inverted port]} {
        set row [list end [expr {$inverted eq "yes"}] $port]
      }
    } else {
      if {[regexp {^(\d+)\s+(\d+)\s+(yes|no)\s+flop\s+(\S+)$} $line -> chain position inverted name]} {
        set row [list flop $position [expr {$inverted eq "yes"}] $name]
      } elseif {[regexp {^(\d+)\s+-\s+(yes|no)\s+lockup\s+(\S+)$} $line -> chain inverted name]} {
        set row [list lockup [expr {$inverted eq "yes"}] $name]
      } elseif {[regexp {^(\d+)\s+(\d+)\+(\d+)\s+(yes|no)\s+chain\s+(\S+)\s+scan_in\[(\d+)\]\s+to\s+scan_out\[(\d+)\]$} \
                  $line -> chain start length inverted instance index out_index]} {
        if {$index != $out_index} {
          puts "scan_shift: FAIL, $file_name line $number: a block chain leaves by another output: $line"
          exit 1
        }
        set row [list segment $start $length [expr {$inverted eq "yes"}] $instance $index]
      } elseif {[regexp {^(\d+)\s+end\s+(yes|no)\s+port\s+(\S+)$} $line -> chain inverted port]} {
        set row [list end [expr {$inverted eq "yes"}] $port]
      }
    }
    if {$row eq {}} {
      puts "scan_shift: FAIL, $file_name line $number not understood: $line"
      exit 1
    }
    dict lappend chains $chain $row
  }
  return $chains
}

# Expands one chain to its flops in shift order, each {name inverted}, with block/flop for a flop inside a block.
proc chain_flops {report chain file_name block_chains} {
  set flops {}
  set out_of_step 0
  set rows [dict get $report $chain]
  set last [lindex $rows end]
  if {[lindex $last 0] ne "end" || [lindex $last 2] ne "scan_out\[$chain\]"} {
    fail "$file_name: chain $chain does not end at scan_out\[$chain\]"
  }
  foreach row [lrange $rows 0 end-1] {
    switch [lindex $row 0] {
      flop {
        lassign $row kind position inverted name
        if {$position != [llength $flops] && !$out_of_step} {
          fail "$file_name: chain $chain has $name at position $position after [llength $flops] flops"
          set out_of_step 1
        }
        lappend flops [list $name $inverted]
      }
      segment {
        lassign $row kind start length inverted instance index
        if {$start != [llength $flops]} {
          fail "$file_name: chain $chain enters $instance at position $start after [llength $flops] flops"
        }
        if {![dict exists $block_chains $index]} {
          fail "$file_name: chain $chain threads chain $index of $instance, which the block report lacks"
          continue
        }
        set segment [dict get $block_chains $index]
        if {[llength $segment] != $length} {
          fail "$file_name: chain $chain counts $length flops in $instance chain $index, the block report [llength $segment]"
        }
        foreach flop $segment {
          lassign $flop name flop_inverted
          lappend flops [list $instance/$name [expr {$flop_inverted ^ $inverted}]]
        }
      }
      lockup {}
      end {
        fail "$file_name: chain $chain has a second end row"
      }
    }
  }
  return $flops
}

# Chains of a report as lists of {name inverted}, after the checks that need no netlist.
proc report_chains {report file_name block_chains} {
  set chains [dict create]
  set count [dict size $report]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $report $chain]} {
      fail "$file_name: chains are not numbered 0 to [expr {$count - 1}]: chain $chain is missing"
      continue
    }
    dict set chains $chain [chain_flops $report $chain $file_name $block_chains]
  }
  return $chains
}

# Every flop of a netlist on exactly one chain, and every chain flop in the netlist.
proc check_cover {chains facts file_name} {
  set seen [dict create]
  dict for {chain flops} $chains {
    foreach flop $flops {
      set name [lindex $flop 0]
      if {[dict exists $seen $name]} {
        fail "$file_name: $name is on chain [dict get $seen $name] and on chain $chain"
      }
      dict set seen $name $chain
      if {![dict exists $facts flop $name]} {
        fail "$file_name: chain $chain names $name, which is no flop of the netlist"
      }
    }
  }
  set missing {}
  foreach name [dict keys [dict get $facts flop]] {
    if {![dict exists $seen $name]} { lappend missing $name }
  }
  if {[llength $missing]} {
    fail "[llength $missing] flops of [dict get $facts design] are on no chain, the first: [lrange $missing 0 4]"
  }
}

# READ AND CHECK
set facts [read_facts $facts_file]
set report [read_report $report_file]
set block_chains [dict create]
set block_flops 0
if {$block_report_file ne ""} {
  set block_facts [read_facts $block_facts_file]
  set block_report [read_report $block_report_file]
  set block_chains [report_chains $block_report $block_report_file {}]
  check_cover $block_chains $block_facts $block_report_file
  set block_flops [dict size [dict get $block_facts flop]]
}
set chains [report_chains $report $report_file $block_chains]
set chain_count [dict size $chains]

# Flops of this level, and those of each hardened block
set level_flops [dict size [dict get $facts flop]]
set netlist_flops $level_flops
dict for {instance master} [dict get $facts block] {
  if {$block_report_file eq "" || $master ne [dict get $block_facts design]} {
    fail "block $instance ($master) has no netlist and chain report of its own"
    continue
  }
  incr netlist_flops $block_flops
}
set block_instances [dict keys [dict get $facts block]]
set own_flops {}
dict for {chain flops} $chains {
  foreach flop $flops {
    set name [lindex $flop 0]
    set instance [lindex [split $name /] 0]
    if {$instance ni $block_instances} { lappend own_flops $chain $flop }
  }
}
set own_chains [dict create]
foreach {chain flop} $own_flops { dict lappend own_chains $chain $flop }
check_cover $own_chains $facts $report_file
dict for {instance master} [dict get $facts block] {
  set threaded {}
  dict for {chain flops} $chains {
    foreach flop $flops {
      if {[string match $instance/* [lindex $flop 0]]} { lappend threaded [lindex $flop 0] }
    }
  }
  if {[llength $threaded] != $block_flops} {
    fail "$report_file: the chains thread [llength $threaded] of the $block_flops flops in $instance"
  }
}

# Lockup latches are the only latches
set lockups {}
dict for {chain rows} $report {
  foreach row $rows {
    if {[lindex $row 0] eq "lockup"} { lappend lockups [lindex $row 2] }
  }
}
foreach name $lockups {
  if {![dict exists $facts latch $name]} {
    fail "$report_file: lockup $name is no latch of the netlist"
  }
}
foreach name [dict keys [dict get $facts latch]] {
  if {$name ni $lockups} {
    fail "latch $name is no lockup of any chain"
  }
}

# Scan ports
set ports [dict get $facts ports]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach {port direction} [list scan_in\[$chain\] input scan_out\[$chain\] output] {
    if {![dict exists $ports $port] || [dict get $ports $port] ne $direction} {
      fail "chain $chain has no $direction port $port"
    }
  }
}
foreach port [dict keys $ports] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> side index] && $index >= $chain_count} {
    fail "port $port has no chain in $report_file"
  }
}

set chain_flops 0
dict for {chain flops} $chains { incr chain_flops [llength $flops] }
puts "scan_shift: [dict get $facts design]: $chain_count chains hold $chain_flops flops, the netlist has $netlist_flops"
if {$chain_flops != $netlist_flops} {
  fail "the chains hold $chain_flops flops and the netlist $netlist_flops"
}
if {[llength $failures]} {
  exit 1
}

# PORTS OF THE DESIGN
# Clocks, scan and test controls come from the testbench, resets are held inactive, and every other input
# is held at a fixed pseudo-random value so that the capture cycle loads a mix of ones and zeros.
set widths [dict create]
set directions [dict create]
dict for {port direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
    if {![dict exists $widths $base] || [dict get $widths $base] <= $index} {
      dict set widths $base [expr {$index + 1}]
    }
  } else {
    set base $port
    dict set widths $base 0
  }
  dict set directions $base $direction
}
set driven {
  core_clk core_clock
  apb_clk apb_clock
  scan_en scan_enable
  test_mode test_enable
  scan_in scan_input
  scan_out scan_output
}
expr {srand(20130)}
set connections {}
foreach base [lsort [dict keys $widths]] {
  set width [expr {max(1, [dict get $widths $base])}]
  if {[dict exists $driven $base]} {
    set value [dict get $driven $base]
  } elseif {[dict get $directions $base] ne "input"} {
    set value ""
  } elseif {[string match *_rst_n $base]} {
    set value "{$width{1'b1}}"
  } elseif {[string match *reset $base]} {
    set value "{$width{1'b0}}"
  } elseif {[string match *clk* $base]} {
    fail "clock input $base has no source in the testbench"
    set value ""
  } else {
    set digits ""
    for {set bit 0} {$bit < $width} {incr bit} {
      append digits [expr {rand() < 0.5}]
    }
    set value "$width'b$digits"
  }
  lappend connections "    .$base\($value\)"
}
if {[llength $failures]} {
  exit 1
}

# GENERATED FILES
file mkdir $out_dir
set lengths {}
set polarities {}
set max_length 0
foreach chain [lsort -integer [dict keys $chains]] {
  set length [llength [dict get $chains $chain]]
  lappend lengths $length
  lappend polarities [lindex [dict get $report $chain] end 1]
  set max_length [expr {max($max_length, $length)}]
}

set handle [open $out_dir/scan_chains.memh w]
foreach length $lengths polarity $polarities {
  puts $handle [format %08x [expr {($polarity << 31) | $length}]]
}
close $handle

set handle [open $out_dir/scan_flops.memh w]
set flop_index 0
set probes {}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach flop [dict get $chains $chain] {
    lassign $flop name inverted
    puts $handle [format %08x [expr {($inverted << 31) | ($chain << 24) | $position}]]
    set path dut
    foreach part [split $name /] {
      append path ".\\$part "
    }
    lappend probes $flop_index $path
    incr position
    incr flop_index
  }
}
close $handle

set handle [open $out_dir/scan_shift_params.svh w]
puts $handle "// Generated by scripts/scan_shift/testbench.tcl from $report_file."
puts $handle "localparam int CHAIN_COUNT = $chain_count;"
puts $handle "localparam int FLOP_COUNT = $flop_index;"
puts $handle "localparam int MAX_LENGTH = $max_length;"
puts $handle "localparam string CHAIN_TABLE = \"[file normalize $out_dir/scan_chains.memh]\";"
puts $handle "localparam string FLOP_TABLE = \"[file normalize $out_dir/scan_flops.memh]\";"
close $handle

# Probes are split into tasks of a thousand flops to keep each compiled function small.
set handle [open $out_dir/scan_shift_design.svh w]
puts $handle "// Generated by scripts/scan_shift/testbench.tcl from $report_file."
puts $handle "[dict get $facts design] dut ("
puts $handle [join $connections ",\n"]
puts $handle ");"
set tasks {}
foreach {index path} $probes {
  if {$index % 1000 == 0} {
    if {$index > 0} { puts $handle "endtask" }
    lappend tasks probe_[llength $tasks]
    puts $handle "\ntask automatic [lindex $tasks end]();"
  }
  puts $handle "  flop_state\[$index\] = !$path.QN;"
  puts $handle "  flop_data\[$index\] = $path.D;"
  puts $handle "  flop_scan_data\[$index\] = $path.SI;"
  puts $handle "  flop_clock\[$index\] = $path.CLK;"
}
puts $handle "endtask"
puts $handle "\ntask automatic probe_flops();"
foreach task $tasks { puts $handle "  $task\();" }
puts $handle "endtask"
close $handle

# CLOCK GATE MODELS
# Liberty gives the clock gates no function, so each one used gets the kit's latch and AND.
set gates [lsort -unique [concat [dict values [dict get $facts clock_gate]] \
  [expr {$block_report_file eq "" ? {} : [dict values [dict get $block_facts clock_gate]]}]]]
set handle [open $out_dir/clock_gates.v w]
puts $handle "// Generated by scripts/scan_shift/testbench.tcl."
foreach gate $gates {
  puts $handle "module $gate (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  reg enable_latched;"
  puts $handle "  always @(CLK or ENA or SE)"
  puts $handle "    if (!CLK) enable_latched <= ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable_latched;"
  puts $handle "endmodule"
}
close $handle
