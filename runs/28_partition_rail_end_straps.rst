Partition with rail-end strap pairs
===================================

Run 27 showed the drop at SRAM clock buffers in the rail stretches between each SRAM's halo and the first M5
strap pair. Inside the SRAMs' height the rows stop at the halo (x = 25.218, 35.748, 51.516 and 62.100 um) and the
core straps over the macros are cut, so the nearest pairs stood 2.3 to 3.1 um away, on one side only. The grid
script (`flow/partition/pdn.tcl`) now adds one M5 pair at the halo end of each stretch, its outer strap one site
inside the row end (pair centres at x = 24.912, 35.862, 51.210 and 62.214 um), connected like the other core
straps to the M2 rails and to M6. The ECO stage's rail-end moves (runs 23 and 26) were taken out.

We built it with `make partition THREADS=6` beside run 27, from the same synthesis and floorplan.

Route and ECO
-------------

Detailed routing took 76 minutes at six threads and ended with no violation after 16 passes, against 55 minutes at
eight threads for run 27; the added pairs did not hold the router up near the SRAM pins. The extracted route
missed hold by 2.5 ps at FF on three paths from `locked_payload` to `aligned_payload` in lane 3 (flow analysis,
test controls free).

The ECO stage first inserted three hold buffers, and its reroute stopped with DRT-1231 on flop pins that it had not
touched (`entry_start[42]/SE`, then `entry_time[19]/SI`, then `entry_start[14]/SE`). The stage now keeps the
router's messages and takes those nets out before routing again, but each attempt cost about 15 minutes. All
three launching registers had over 760 ps of setup slack, so the stage now first gives such a register the RVT cell
of the same footprint (`flow/common/eco_vt.tcl`), which needs no new wire::

    hold by Vt: g_lane[3].u_lane.locked_payload[30]$_DFF_P_ to SDFHx1_ASAP7_75t_R (hold -2.5 ps ..., setup slack 768.6 ps)
    hold by Vt: 3 registers swapped
    [INFO RSZ-0033] No hold violations found.
    ECO cells: 0 new, resized or moved

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted, final)
     - run 27
     - this run
   * - setup WNS at SS
     - +20.3 ps
     - +20.8 ps
   * - hold WNS at FF
     - +10.6 ps
     - +4.4 ps
   * - cells
     - 25,544
     - 25,771
   * - port registers to the mean at SS
     - 22.9 ps
     - 23.3 ps

Drop
----

`signoff run signoff/ccb_partition.toml --only ir`, on this run's routed database before the ECO (the ECO changed
no placement)::

    drop/VDD: 0.246 % (at most 0.5), 1.72 mV at g_lane[1].u_lane.u_buffer.u_sram.u_macro (56.812, 69.456)
    drop/VSS: 0.27614 % (at most 0.5), 1.93 mV at clkbuf_5_4__f_core_clk_regs (33.588, 34.83)

against 0.581% and 0.624% for run 27, whose grid lacks the added pairs.

Abstract
--------

The views session writes the abstract as drawn and covers M1 to M5 (`flow/partition/views.tcl`). The first views,
written from the routed database before the ECO for the top to start early, had bloated shapes that covered
`fabric_block[78]` on the east edge, and the top's router stopped with DRT-0073. Written without bloat, and without
the shapes that overlap a pin on its own layer (1,840, the pins' own wires), the abstract keeps 18,322 shapes on M1
to M6, 11,323 of them cell shapes on M1 in the edge ring. The final views' pins and M2 to M6 shapes are the same as those early views', and the three timing models
are identical files; only the implant shapes differ, since fill cells came in at the final stage.
