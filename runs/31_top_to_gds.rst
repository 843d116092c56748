Top rebuilt and routed on the partition of run 28
=================================================

The top was rebuilt from its floorplan with the flow of commits `df2b67a` to `5524322` (covered partition abstract,
a V1 cut every 0.432 um on the spine's rails, shift-hold buffers before global routing, and the ECO changes of this
record), by `make top-route` and `make top-gds` with `PARTITION_VIEWS` naming views written from run 28's routed
database before its ECO stage, so that the top could start 45 minutes earlier. Those views and the final ones of
run 28 have the same pins, the same M2 to M6 shapes and identical timing models; they differ only in implant
shapes (run 28, Abstract).

First attempt
-------------

On an abstract written with the router's bloat the top's detailed route stopped at pin access::

    [ERROR DRT-0073] No access point for u_partition_e0/fabric_block[78] (ccb_partition).

Merged and bloated, the partition's own edge wires covered that pin. The abstract is now written as drawn, and the
top was rebuilt from its floorplan on it.

Global and detailed route
-------------------------

The shift session on the clock-tree database listed 250 endpoints under 15 ps of shift hold, the worst
`u_reset_control.u_core_reset_sync.first_stage/D` at -43.4 ps, and the stage inserted 272 delay buffers before
routing. Global routing then ended with no overflow and 798,404 um of wire; the flow's estimate was setup +23.3 ps
at SS and hold +3.9 ps at FF, with 24,499 spine cells.

Detailed routing at nine threads took 1 hour 47 minutes and ended with no violation after 14 passes::

    7853. 2122. 1476. 277. 199. 138. 126. 108. 92. 70. 48. 42. 42. 0.

Its first pass took 30 minutes, against 107 minutes at ten threads in run 24. The option that should have written
the router's markers after every pass (`-drc_report_iter_step 1`) wrote no file.

ECO
---

On the extracted route, func hold (test controls free, so including scan shift paths) was -15.3 ps at FF on scan
inputs of the fabric stations, and the shift session listed five endpoints under 5 ps, the worst
`u_phy_control.phy_ready[13]/D` at -3.1 ps; `core_rst_n` into its synchronizer was no longer among them. The
stage's first run stopped at once, because the top had no `repair_setup` (the partition's lives in its own
`corners.tcl`); `flow/top/eco.tcl` now defines one.

Any buffer would have meant a whole detailed route of the top again, which did not fit in the time left, so the
stage ran with `TOP_ECO_REROUTE=0`: it gave 29 launching registers with 490 ps or more of setup slack the RVT cell
of their footprint, and listed what it left instead of mending it:

- func hold: `u_fabric_bus.g_row[0].g_lane[7].tap_block[1]/SI` -6.8 ps and `u_fabric_bus.g_row[2].g_lane[5].tap_block[13]/SI` -2.7 ps;
- shift hold: `u_phy_control.phy_ready[13]/D` -3.1 ps.

The committed default of the stage still buffers these and reroutes. The final stage and the GDS followed on
this database.
