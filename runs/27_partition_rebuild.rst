Partition rebuilt from the committed flow
=========================================

The build folder was empty on a new machine, so `make partition THREADS=8` rebuilt the partition from commit
`9f8535a`. Synthesis to global route took 17 minutes, and detailed routing 55 minutes, ending with no violation
after 16 passes. The result is not the same database as run 14 (25,544 cells for 25,632), since the stages ran on
another machine. The flow's own figures on the extracted route, before the ECO stage:

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - run 14
     - this run
   * - setup WNS at SS
     - +21.6 ps
     - +20.3 ps
   * - hold WNS at FF
     - +7.1 ps
     - +10.6 ps
   * - port registers to the mean at SS
     - 
     - 22.9 ps

To see the drop before any ECO move, we ran `signoff run signoff/ccb_partition.toml --only ir`, with `-D build`
naming a scratch folder whose `6_final.odb` is this run's `5_4_route.odb`::

    FAIL  ir           0 of 2 items passed, 1164 s
            fail drop/VSS: 0.62386 % (at most 0.5), 4.37 mV at clkbuf_sram_1 (51.084, 84.51)
            fail drop/VDD: 0.58129 % (at most 0.5), 4.07 mV at clkbuf_1_0__f_core_clk (36.288, 27.54)

Both worst points are clock buffers in the gap between an SRAM pair, in the stretch between an SRAM's halo and the
first M5 strap pair (35.75 to 38.04 um and 49.15 to 51.52 um), where the rails are fed from one side. The placement
put more of the SRAM clock buffers there than run 14 did, and the drop is further over than in run 22.

We stopped the run in its ECO stage, which was moving 60 clock buffers by the rail-end rule of run 23, to give the
cores to run 28, which feeds those rail ends from the grid instead. No GDS or views came out of this run.
