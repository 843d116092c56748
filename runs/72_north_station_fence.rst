North station fence released after placement
=============================================

The top's detailed route took 23 passes (1 h 48 min at twelve threads, runs 43, 47 and 67). The router's report
of each pass (`5_2_route_drc.rpt-N.rpt`) was read for release 1.0.1's top as run 67 rebuilt it, with its placement,
tree and global route databases.

Cause
-----

From pass 8 to pass 16, 659 of the 1,039 markers lie in one box, x 188 to 208 um and y 340 to 350 um, just west of
`u_partition_e0`'s spine edge, 643 of them in the ten rows south of the `north_station` fence (edge at y 343.52 um).
The mirrored box west of the spine's centre has none from pass 8 on. In the box, passes 8 to 16 give 381 metal
spacing markers, 150 shorts and 72 end-of-line keep-outs, 421 of them on M3. Of the 1,236 net names they carry, 547
are the north station's gated clock nets (`g_station_north[N].north_clk` and the tree nets below them)::

    Metal Spacing  M3  (202.014,341.694)-(202.032,341.781) net:clknet_0_u_fabric_bus.g_station_north\[27\].north_clk net:net13687
    Short          M4  (201.373,341.856)-(201.491,341.880) net:u_fabric_bus.g_station_north\[23\].north_clk net:u_fabric_bus.g_station_north\[27\].north_clk

The placement stage fences the north station's flops, clock gates and fabric port buffers into the top 28 um of the
spine, and the fence admits only its own group. Every cell that a later stage adds for the station is therefore
legalized to the nearest free site outside it, in the rows just south of the edge: all 502 cells of the 32 gated
trees (their ICGs and 2,208 flops stay inside), and 950 hold and scan-hold delay buffers in front of station
flops. After global route that band held 2,364 cells at 4.75 pins/um2, where `u_partition_e0`'s fabric nets cross
it to the row 0 taps on M2 and M4. The tree stage moved cells by up to 24.7 um to place them.

Fix
---

`flow/top/place.tcl` takes the `north_station` region and group out of the database after the stage's last
legalization and `check_placement`, before `3_place.odb` is written. The placement itself is unchanged: the stage
wrote the same components and nets as before (the DEF differs only in its REGIONS and GROUPS), with the same timing
and hop reports. The tree stage and the hold repairs then place the station's buffers beside its flops.

Screen at global route
----------------------

On release 1.0.1's netlist from its `2_pdn.odb`, four threads, global route usage counted from the router's own
segments (a screen only):

.. list-table::
   :header-rows: 1

   * - figure in the box
     - run 67's build
     - fence released
   * - cells after global route
     - 773
     - 424
   * - signal pins per um2
     - 9.10
     - 5.77
   * - global route usage, M2 to M7
     - 61.1%
     - 37.7%
   * - gated tree cells south of the station
     - 502 of 502
     - 0 of 502
   * - tree stage legalization, largest move
     - 24.7 um
     - 9.6 um

The station's registers also come closer to each other: their clock arrival spans 548.6 to 575.0 ps at SS on the
placement estimate, against 543.6 to 598.5 ps. A detailed route of that trial at four threads was stopped in its
second pass, because the rebuilt top of run 73 routes the same fix at twelve threads. The north edge cluster of
fabric pins (cut spacing on V3 and end-of-line markers on M4 and M6, at y above 369 um) is a matter of pin access at
the die edge and was not changed, since the pins stay where they are.
