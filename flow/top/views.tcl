# Technology, cells and the partition abstract, with Liberty for one corner.
proc read_views {corner} {
  global tech_lef cell_lefs slow_corner fast_corner primary_vt repair_vts
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(PARTITION_LEF)

  set kit_corner [expr {$corner eq "slow" ? $slow_corner : $fast_corner}]
  foreach vt $repair_vts {
    foreach lib [kit_libs $kit_corner $vt] {
      read_liberty $lib
    }
  }
  read_liberty [expr {$corner eq "slow" ? $::env(PARTITION_LIB_SLOW) : $::env(PARTITION_LIB_FAST)}]
}
