read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps carry no signal pin and have no model, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# PORTS AND STORAGE CELLS
# A storage cell is a flop, latch or clock gate of the kit, a memory macro, or a hardened block with chains.
set facts [open $::env(SCAN_FACTS) w]
puts $facts "design [$block getName]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $facts "port [string map {\\ ""} [$bterm getName]] [string tolower [$bterm getIoType]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind memory
    foreach mterm [$master getMTerms] {
      if {[string match scan_in* [$mterm getName]]} { set kind block }
    }
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
    set kind flop
  } elseif {[regexp {^(DHL|DLL)} $master_name]} {
    set kind latch
  } elseif {[regexp {^ICG} $master_name]} {
    set kind clock_gate
  } else {
    continue
  }
  puts $facts "$kind $master_name [string map {\\ ""} [$inst getName]]"
}
close $facts
