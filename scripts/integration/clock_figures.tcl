source $::env(ROOT)/flow/common/settings.tcl

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
set views $::env(PARTITION_VIEWS)
set kit_corner [dict get {slow SS fast FF} $corner]
file mkdir $out_dir
set report [open $out_dir/${level}_$corner.txt w]

proc note {text} {
  global report
  puts $report $text
  puts $text
}

proc require {file} {
  if {![file readable $file]} {
    error "clock figures: input $file is missing"
  }
  return $file
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Least, mean and greatest of a dict from name to picoseconds, as a dict.
proc spread {values} {
  if {![dict size $values]} {
    error "clock figures: no value to take the spread of"
  }
  set low_name ""
  set high_name ""
  set sum 0.0
  dict for {name value} $values {
    if {$low_name eq "" || $value < [dict get $values $low_name]} { set low_name $name }
    if {$high_name eq "" || $value > [dict get $values $high_name]} { set high_name $name }
    set sum [expr {$sum + $value}]
  }
  dict create count [dict size $values] min [dict get $values $low_name] min_at $low_name \
    mean [expr {$sum / [dict size $values]}] max [dict get $values $high_name] max_at $high_name
}

proc spread_line {label values} {
  set figures [spread $values]
  format "%s count %d min %.1f mean %.1f max %.1f skew %.1f min_at %s max_at %s" $label \
    [dict get $figures count] [dict get $figures min] [dict get $figures mean] [dict get $figures max] \
    [expr {[dict get $figures max] - [dict get $figures min]}] [dict get $figures min_at] [dict get $figures max_at]
}

# Register clock pin latencies of one clock at this session's corner: instance name to picoseconds.
# The latency is the signoff helper's, midway between early and late, so that it matches the mean
# that the port budgets count from.
proc register_latencies {latencies clock} {
  set found {}
  if {![dict exists $latencies $clock]} {
    error "clock figures: $clock reaches no register"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict size $corners] != 1} {
      error "clock figures: more than one corner in this session"
    }
    dict set found [get_full_name [$pin instance]] [ps [lindex [dict values $corners] 0]]
  }
  return $found
}

# Latency of a rising edge of the clock at one pin, in picoseconds.
proc pin_latency {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock]} {
    error "clock figures: $clock does not reach [get_full_name $pin]"
  }
  ps [lindex [dict values [dict get $arrival $clock]] 0]
}

# Registers of one clock counted by cell family (the cell name up to its drive strength).
proc cell_families {latencies clock} {
  set families {}
  foreach pin [dict keys [dict get $latencies $clock]] {
    regexp {^[A-Za-z]+} [get_property [$pin instance] ref_name] family
    dict incr families $family
  }
  return $families
}

# Registers behind a group of ports: for inputs the endpoints of their fanout, for outputs the
# startpoints of their fanin. Each is an instance name, with the cell it is.
proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    set instance [$pin instance]
    dict set found [get_full_name $instance] [get_property $instance ref_name]
  }
  return $found
}

# Latencies of the port registers of one group. Instances that are no register of the clock
# (clock gates, SRAMs) are counted apart by cell.
proc group_latencies {registers latencies} {
  set found {}
  set others {}
  dict for {name cell} $registers {
    if {[dict exists $latencies $name]} {
      dict set found $name [dict get $latencies $name]
    } else {
      dict incr others $cell
    }
  }
  list $found $others
}

# TOP
# The routed top, with the partitions as their timing models.
if {$level eq "top"} {
  set top_db [require $::env(TOP_DB)]
  set top_spef [require $::env(TOP_SPEF)]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef [require $views/ccb_partition.lef]
  read_timing_libraries $kit_corner
  read_liberty [require $views/ccb_partition_$corner.lib]
  read_db $top_db
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $::env(ROOT)/sdc/kearsarge_ccb_func.sdc
  note "session top $corner database $top_db parasitics $top_spef"

  # Spine registers of both clocks
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk apb_clk} {
    set spine($clock) [register_latencies $all_latencies $clock]
    note [spread_line "spine $clock" $spine($clock)]
    note "spine $clock cells {[cell_families $all_latencies $clock]}"
  }

  # Reference register of the port budgets
  foreach clock {core_clk apb_clk} {
    set words [at_mean_arrival $clock]
    set reference [get_full_name [[lindex $words [expr {[lsearch $words -reference_pin] + 1}]] instance]]
    note [format "reference %s %s %.1f" $clock $reference [dict get $spine($clock) $reference]]
  }

  # Partition clock pins
  set partitions [lsort [lmap instance [get_cells -filter "ref_name == ccb_partition" *] {get_full_name $instance}]]
  if {[llength $partitions] != 8} {
    error "clock figures: [llength $partitions] partitions in the top"
  }
  set pin_arrivals {}
  foreach partition $partitions {
    set pin [get_pins $partition/core_clk]
    set arrival_ps [pin_latency $pin core_clk]
    dict set pin_arrivals $partition $arrival_ps
    note [format "pin %s arrival %.1f slew %.1f" $partition $arrival_ps [get_property $pin slew_max_rise]]
  }
  note [spread_line "pins core_clk" $pin_arrivals]

  # Registers behind each port group, in the spine and as partition pins
  set groups {
    lane_in in core_clk {lane_rx_block* lane_rx_valid* lane_phy_ready*}
    lane_out out core_clk {lane_slip* lane_phy_enable*}
    fabric_out out core_clk {fabric_block* fabric_valid* fabric_start* fabric_filler*}
    frame_in in core_clk {frame_sync frame_number*}
    scan_in in core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
      scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
    scan_out out core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
      scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    apb_in in apb_clk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* scan_in[16]}
    apb_out out apb_clk {apb_prdata* apb_pready apb_pslverr scan_out[16]}
  }
  foreach {group direction clock patterns} $groups {
    set ports [get_ports $patterns]
    set found {}
    set others {}
    set reached {}
    dict for {name cell} [port_registers $ports $direction] {
      if {$cell eq "ccb_partition"} {
        lappend reached $name
      } elseif {[dict exists $spine($clock) $name]} {
        dict set found $name [dict get $spine($clock) $name]
      } else {
        dict incr others $cell
      }
    }
    note "group $group clock $clock ports [llength $ports] partitions {[lsort $reached]} others {$others}"
    if {[dict size $found]} {
      note [spread_line "spine_group $group" $found]
    }
  }
}

# PARTITION
# The partition alone from its hand-off views, its clock pin driven with the slew that the top
# gives it. Each register's latency from that pin adds to the arrival at each copy's pin.
if {$level eq "partition"} {
  set top_file [require $out_dir/top_$corner.txt]
  set pins {}
  set groups {}
  set handle [open $top_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^pin (\S+) arrival (\S+) slew (\S+)$} $line -> name arrival slew]} {
      dict set pins $name [list $arrival $slew]
    } elseif {[regexp {^spine core_clk count (\d+) min (\S+) mean (\S+) max (\S+)} $line -> count low mean high]} {
      set spine [list $count $low $mean $high]
    } elseif {[regexp {^group (\S+) clock (\S+) ports \d+ partitions \{(.*)\} others} $line -> group clock reached]} {
      dict set groups $group reached $reached
    } elseif {[regexp {^spine_group (\S+) count \d+ min (\S+) mean \S+ max (\S+)} $line -> group low high]} {
      dict set groups $group spine [list $low $high]
    }
  }
  close $handle
  if {[dict size $pins] != 8 || ![info exists spine]} {
    error "clock figures: $top_file lacks the partition pins or the spine registers"
  }

  read_timing_libraries $kit_corner
  read_verilog [require $views/ccb_partition.v]
  link_design ccb_partition
  read_spef [require $views/ccb_partition_$corner.spef]
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc [require $views/ccb_partition_func.sdc]
  set slews [lmap entry [dict values $pins] {lindex $entry 1}]
  set pin_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set_input_transition $pin_slew [get_ports core_clk]
  note [format "session partition %s views %s clock pin slew %.1f" $corner $views $pin_slew]

  set pin_latencies [::clock_arrival::latencies]
  set latencies [register_latencies $pin_latencies core_clk]
  note [spread_line "registers core_clk" $latencies]
  note "registers core_clk cells {[cell_families $pin_latencies core_clk]}"
  set inside [spread $latencies]

  set sram_latencies {}
  foreach instance [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
    dict set sram_latencies [get_full_name $instance] [pin_latency [get_pins [get_full_name $instance]/wclk] core_clk]
  }
  note [spread_line "srams core_clk" $sram_latencies]

  set partition_groups {
    lane_in in {lane_rx_block* lane_rx_valid*}
    reg_in in {reg_select reg_write reg_addr* reg_strobe* reg_wdata*}
    time_in in {time_count* time_tick}
    reset_in in {core_reset}
    scan_in in {scan_in*}
    lane_out out {lane_slip*}
    fabric_out out {fabric_block* fabric_valid* fabric_start* fabric_filler*}
    reg_out out {reg_rdata* reg_ready}
    scan_out out {scan_out*}
  }
  set group_spread {}
  foreach {group direction patterns} $partition_groups {
    lassign [group_latencies [port_registers [get_ports $patterns] $direction] $latencies] found others
    dict set group_spread $group [spread $found]
    note [spread_line "group $group" $found]
    if {[dict size $others]} {
      note "group $group others {$others}"
    }
  }

  # WITH THE TOP
  # Every core_clk register of the bridge: the spine's own, and each copy's pin arrival plus the
  # partition's latencies.
  lassign $spine spine_count spine_low spine_mean spine_high
  set count [dict get $inside count]
  set low $spine_low
  set high $spine_high
  set sum [expr {$spine_count * $spine_mean}]
  dict for {name entry} $pins {
    set arrival [lindex $entry 0]
    set low [expr {min($low, $arrival + [dict get $inside min])}]
    set high [expr {max($high, $arrival + [dict get $inside max])}]
    set sum [expr {$sum + $count * ($arrival + [dict get $inside mean])}]
    note [format "bridge partition %s registers min %.1f mean %.1f max %.1f" $name [expr {$arrival + [dict get $inside min]}] \
      [expr {$arrival + [dict get $inside mean]}] [expr {$arrival + [dict get $inside max]}]]
  }
  set total [expr {$spine_count + 8 * $count}]
  note [format "bridge core_clk count %d min %.1f mean %.1f max %.1f skew %.1f spine_mean %.1f" $total $low \
    [expr {$sum / $total}] $high [expr {$high - $low}] $spine_mean]

  # Port registers of the top groups that end in partitions, against the spine mean
  dict for {group entry} $groups {
    if {![dict exists $entry reached] || [dict get $entry reached] eq ""} continue
    set inner [dict get $group_spread $group]
    set group_low {}
    set group_high {}
    foreach name [dict get $entry reached] {
      set arrival [lindex [dict get $pins $name] 0]
      lappend group_low [expr {$arrival + [dict get $inner min]}]
      lappend group_high [expr {$arrival + [dict get $inner max]}]
    }
    if {[dict exists $entry spine]} {
      lappend group_low [lindex [dict get $entry spine] 0]
      lappend group_high [lindex [dict get $entry spine] 1]
    }
    set group_min [tcl::mathfunc::min {*}$group_low]
    set group_max [tcl::mathfunc::max {*}$group_high]
    note [format "bridge_group %s min %.1f max %.1f to_mean %+.1f %+.1f" $group $group_min $group_max \
      [expr {$group_min - $spine_mean}] [expr {$group_max - $spine_mean}]]
  }
}

close $report
