set max_percent 35.0
if {[info exists ::env(SLVT_MAX_PERCENT)]} {
  set max_percent $::env(SLVT_MAX_PERCENT)
}

# DESIGN
# A placed or routed database, or a netlist read against the kit's LEF.
if {[info exists ::env(SLVT_DB)] && $::env(SLVT_DB) ne ""} {
  if {![file exists $::env(SLVT_DB)]} {
    puts "slvt-share: FAIL, database $::env(SLVT_DB) not found"
    exit 1
  }
  read_db $::env(SLVT_DB)
} elseif {[info exists ::env(SLVT_NETLIST)] && $::env(SLVT_NETLIST) ne ""} {
  source $::env(ROOT)/flow/common/settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_verilog $::env(SLVT_NETLIST)
  link_design $::env(SLVT_TOP)
} else {
  puts "slvt-share: FAIL, give a database in SLVT_DB or a netlist in SLVT_NETLIST"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt-share: FAIL, the design has no block"
  exit 1
}

# COUNT BY THRESHOLD FLAVOUR
array set count {SL 0 L 0 R 0}
set physical 0
set macros 0
set unknown_masters {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  if {[$master isBlock]} {
    incr macros
    continue
  }

  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }

  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    incr count($flavour)
  } elseif {$master_name ni $unknown_masters} {
    lappend unknown_masters $master_name
  }
}

# REPORT
set total [expr {$count(SL) + $count(L) + $count(R)}]
puts "slvt-share: design [$block getName]"
puts [format "  %-6s %8s %8s" flavour cells share]
foreach {label flavour} {SLVT SL LVT L RVT R} {
  set share [expr {$total > 0 ? 100.0 * $count($flavour) / $total : 0.0}]
  puts [format "  %-6s %8d %7.2f%%" $label $count($flavour) $share]
}
puts [format "  %-6s %8d" total $total]
puts "  left out: $physical fill, tap and decap cells, $macros macros"

if {[llength $unknown_masters] > 0} {
  puts "slvt-share: FAIL, cells of no known threshold flavour: [lsort $unknown_masters]"
  exit 1
}
if {$total == 0} {
  puts "slvt-share: FAIL, no cell could be classified"
  exit 1
}

set slvt_percent [expr {100.0 * $count(SL) / $total}]
if {$slvt_percent > $max_percent} {
  puts [format "slvt-share: FAIL, SLVT share %.2f%% is over the limit of %s%%" $slvt_percent $max_percent]
  exit 1
}
puts [format "slvt-share: PASS, SLVT share %.2f%% within the limit of %s%%" $slvt_percent $max_percent]
