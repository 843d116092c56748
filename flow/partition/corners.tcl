# Setup is repaired at the slow corner and hold at the fast one, so both are loaded in one session.
# The SRAM has a typical view only, and stands in both.
proc read_corner_libraries {} {
  global slow_corner fast_corner sram_lib
  define_corners slow fast
  foreach {corner kit_corner} [list slow $slow_corner fast $fast_corner] {
    foreach vt {LVT RVT SLVT} {
      foreach lib [kit_libs $kit_corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $sram_lib
  }
}

# The flow leaves the test controls free, so that repair buffers the scan enable and fixes hold on the chains.
# Sign-off's modes hold them by case analysis.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
