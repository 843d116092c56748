# Setup is repaired at the slow corner and hold at the fast one, so both are loaded in one session.
proc read_corner_views {} {
  global tech_lef cell_lefs slow_corner fast_corner repair_vts
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(PARTITION_LEF)

  define_corners slow fast
  foreach {corner kit_corner} [list slow $slow_corner fast $fast_corner] {
    foreach vt $repair_vts {
      foreach lib [kit_libs $kit_corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
  read_liberty -corner fast $::env(PARTITION_LIB_FAST)
}

# The flow leaves the test controls free, so that repair buffers the scan enable and fixes hold on the chains.
# Sign-off's modes hold them by case analysis.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
