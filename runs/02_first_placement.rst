First placement of both levels
==============================

Both levels were placed at the real clock (941 ps) from the first complete RTL, with scan flops swapped in, clock gates present, 5% derates, 10% on the SRAM and 30 ps setup uncertainty, clocks ideal. The partition ran `make partition-place` at commit 7c3b767 and the top `make top-place` at commit 0b2e289, the top on a provisional partition abstract of the right size with no timing arcs inside.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - setup WNS at SS
     - hold WNS (ideal)
     - overflow
   * - partition
     - 18,617 (475 RVT, no SLVT)
     - 56.0%
     - +86.4 ps
     - -8.5 ps
     - 0 (estimate)
   * - spine
     - 19,742 (3,891 RVT, no SLVT)
     -
     - +40.7 ps (`lane_phy_enable[16]`)
     -
     -

The partition's worst path runs from lane 1's read pointer through the head-start lookup to the delay monitor's reading count, 796 ps of arrival against 882 ps required::

    g_lane[1].u_lane.u_buffer.read_pointer[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   106 ps
    place437/Y (BUFx6f_ASAP7_75t_R)   fanout 44                                     244 ps
    g_lane[1].u_lane.reading_count[6]$_SDFFE_PP0P_/D                               796 ps

The fill loop itself (write pointer, fill, compare, read advance, read pointer and SRAM read address) is not among the worst paths at placement, so the trial placement shows it within the period at SS, as the plan asks before RTL freeze.

At the top the tap-to-north hop met with room on every row (`build/kearsarge_ccb/3_place_hop_rows.rpt`)::

    row 0 tap to north: worst slack 688.3 ps
    row 1 tap to north: worst slack 596.9 ps
    row 2 tap to north: worst slack 515.7 ps
    row 3 tap to north: worst slack 410.8 ps

The hop from row 3 is about 290 um on this die rather than the plan's 420 um.

Not yet checked here: hold with a built clock tree, scan chains (not stitched), and the top against the partition's real timing views, which exist only once the partition is routed.
