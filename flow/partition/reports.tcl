# Registers next to a port: flops whose D an input reaches, or whose QN reaches an output, through buffers alone.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set wanted [expr {[$bterm getIoType] eq "INPUT" ? "D" : "QN"}]
        if {[string match SDF* $master] && $pin eq $wanted} {
          dict set found [string map {\\ ""} "[$inst getName]/CLK"] 1
        } elseif {[string match BUF* $master]} {
          set other [expr {$pin eq "A" ? "Y" : "A"}]
          if {[$bterm getIoType] eq "INPUT" && $pin eq "A" || [$bterm getIoType] eq "OUTPUT" && $pin eq "Y"} {
            set next [[$inst findITerm $other] getNet]
            if {$next ne "NULL"} { lappend pending $next }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Setup and hold, clock arrivals and the port registers' distance from the mean arrival, at both corners.
proc write_stage_summary {stage report_dir} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${stage}_hold.rpt
  report_clock_skew > $report_dir/${stage}_skew.rpt

  set handle [open $report_dir/${stage}_summary.rpt w]
  puts $handle "setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $handle "setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $handle "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $handle "hold TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt_cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $handle "cells $cells, cell area [format %.0f $area] um2 (taps, fill and SRAMs left out)"
  puts $handle "SLVT $slvt_cells cells, [format %.1f [expr {100.0 * $slvt_cells / $cells}]]% of cells"

  lassign [::clock_arrival::measure core_clk] name pins means
  if {[dict size $means]} {
    set ports [port_register_pins]
    dict for {corner mean} $means {
      set worst 0.0
      set worst_pin ""
      set latest 0.0
      set earliest 1.0
      dict for {pin corners} $pins {
        set latency [dict get $corners $corner]
        set latest [expr {max($latest, $latency)}]
        set earliest [expr {min($earliest, $latency)}]
        set label [sta::get_full_name $pin]
        if {$label ni $ports} continue
        set off [expr {abs($latency - $mean)}]
        if {$off > $worst} {
          set worst $off
          set worst_pin $label
        }
      }
      puts $handle [format "%s clock arrival mean %.1f ps, spread %.1f to %.1f ps, port registers within %.1f ps of the mean (worst %s)" \
        $corner [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$worst * 1e12}] $worst_pin]
    }
  }
  close $handle
  puts [exec cat $report_dir/${stage}_summary.rpt]
}
