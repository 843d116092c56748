# Replace every flop with its scan twin of the same drive and Vt, keeping its name and connections.
# ASAP7 scan flops have QN only, like the flops synthesis maps to, so the data path keeps its polarity.
# SE goes to the scan enable port. Until the chains are stitched, SI takes the flop's own QN: an open SI would be an
# unconstrained endpoint, and QN loads the flop as its successor in the chain will.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "[$master getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_out]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}
