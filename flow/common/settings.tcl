# KIT
set platform_dir $::env(PLATFORM)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeregfile_128x64
set sram_lef $lef_dir/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# LIBERTY BY CORNER AND VT
proc kit_libs {corner vt} {
  global lib_dir
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

set slow_corner SS
set fast_corner FF
set primary_vt LVT
set repair_vts {LVT RVT}

# CELLS KEPT OUT OF MAPPING AND REPAIR
# DFFHQx4, DFFLQx4 and the reset flop have no scan twin. The platform bars the x1p and xp cells for congestion.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set port_driver BUFx2_ASAP7_75t_L

# GRIDS
set site_name asap7sc7p5t

# The core stops one row short of the north and south edges, so that the outer rails and their vias lie inside the die.
set core_margin 0.270

# ROUTING
set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4
set pin_layer M4

# POWER GRID
# M6 straps lie between the reserved M6 bands, so the pitch here also sets where the bands go.
set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set m6_pitch 0.064
set m6_track_offset 0.016

# TIMING VIEWS
proc read_timing_libraries {corner} {
  global sram_lib
  foreach vt {LVT RVT SLVT} {
    foreach lib [kit_libs $corner $vt] {
      read_liberty $lib
    }
  }
  read_liberty $sram_lib
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
