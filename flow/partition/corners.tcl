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

# Setup is repaired in LVT and RVT first. SLVT is released only where that falls short of the margin, and is barred
# again afterwards, so that hold and electrical repair never insert it.
proc repair_setup {margin} {
  global dont_use_cells
  repair_timing -setup -setup_margin $margin -repair_tns 100
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $dont_use_cells]
    repair_timing -setup -setup_margin $margin -repair_tns 100
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}
