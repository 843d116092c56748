read_db $::env(FLOORPLAN_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane\\?\[1\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_DB)
