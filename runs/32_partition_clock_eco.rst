Partition rebuilt, and a clock ECO that did not route clean
===========================================================

The build folder was empty on a new machine, so `make partition THREADS=8` rebuilt the partition, with the ECO
stage of commit `f7968a2`. Synthesis to the end of detailed routing took 66 minutes (detailed routing 52,
ending with no violation after 17 passes). The stages up to the ECO gave the same figures and the same names as
run 28: setup +20.8 ps at SS and hold -2.5 ps at FF on the extracted route, and the same three Vt swaps.

Clock ECO
---------

The ECO stage of `f7968a2` loads TT as a third corner, reads the slew at every sink of every leaf clock net on
the extracted route, and moves the driver of each leaf over 55 ps (5 ps under the 60 ps limit) to the centre of
its sinks. It found the leaf that failed sign-off in run 30 and one more::

    clock ECO: leaf clknet_3_3__leaf_g_lane\[1\].fabric_port_clk reaches 76.9 ps of slew at typical
    clock ECO: leaf clknet_5_23__leaf_core_clk_regs reaches 63.8 ps of slew at typical
    clock ECO: clkbuf_3_3__f_g_lane\[1\].fabric_port_clk (BUFx12_ASAP7_75t_L, 10 sinks) moved from 62208 75870 to 51354 67338
    clock ECO: clkbuf_5_23__f_core_clk_regs (BUFx12_ASAP7_75t_L, 12 sinks) moved from 35856 70200 to 22491 74767
    ECO cells: 2 new, resized or moved
    ECO nets rerouted: 4

The detailed route that follows ran over the whole partition. It stopped twice with DRT-1231 on scan and enable
pins of untouched flops (`g_lane[2].u_lane.u_buffer.entry_start[42]/SE`, `g_lane[3].u_lane.entry_time[19]/SI`,
then `g_lane[3].u_lane.u_buffer.entry_start[14]/SE`); the stage took those nets out and began again, and its third
attempt ended after 85 minutes of ECO with 412 violations left::

    411 Metal Spacing (260 on M2, 150 on M1, 1 on M6), 1 Lef58CutSpacingTable

Nearly all are spacing between the root nets of the gated lane clocks (`clknet_0_g_lane[1].u_lane.u_rate_comp.data_clk`
and 22 others, near the west edge) and the VDD and VSS rails: the router, running again over every net, rerouted
wires that the first detailed route had left clean. The database was not used. The run was stopped in its final
stage, and the ECO was taken back out of the flow (the next commit), so that `make partition` gives run 28's
layout again. The clock slew stays open in `signoff/pending`.

Partition used
--------------

The flow of commit `d367ae8` (ECO of Vt swaps only) then ran from the same routed database at four threads: three
Vt swaps, no reroute, and final, stream and views in 16 minutes. Its Liberty views are byte for byte the early
views written from the routed database, and its abstract has the same M1 to M6 shapes (they differ in implant
shapes only), as in run 31.
