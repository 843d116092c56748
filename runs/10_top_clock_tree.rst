Top clock tree
==============

The partitions' registers must see the clock when the spine's registers do, so each partition's clock pin has to be driven earlier by the partition's own insertion delay. The first tree left that to the tree builder, with the partitions as sinks carrying the insertion delay of their Liberty. It ran on the provisional partition views (250 ps of insertion at SS, 125 ps at FF).

First tree
----------

The builder put the eight partitions and the 64 clock gates of the tap and north stations on one macro tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 72 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1292 sinks.

It met the insertion delay on average, but the partition pins arrived 367 to 388 ps after the clock port at SS and 230 to 254 ps at FF, and the spine's mean arrival rose to 637 ps at SS, mostly in a chain of delay buffers ahead of the register tree. Hold repair at FF then stopped::

    [INFO RSZ-0032] Inserted 6638 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Fix
---

`flow/top/cts.tcl` now takes the partitions' clock pins off `core_clk` before the tree builder runs, and builds their tree itself as the plan describes. A trunk of `BUFx16f` buffers runs up the spine's centre from the clock pin to mid-height. There it splits into a branch to the north pair of rows and one to the south pair, and each of those into a buffer at the row, which drives both partitions' clock pins on the spine edges. All eight pins see the same buffers and wire lengths. The spine's registers, clock gates and lockup latches get the builder's tree from the same port. The insertion delay is read from the partition's Liberty, as the middle of its `min_clock_tree_path` and `max_clock_tree_path` arcs, and the spine tree is delayed by `BUFx4` buffers at its root until it meets the partitions at SS within half a buffer. With the partition's real views (224.8 ps of insertion at SS, 135.6 ps at FF) two buffers were needed.

Hold repair keeps 5 ps of margin and may use up to 40% more buffers than the resizer's default share.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - views
     - partition pins at SS
     - spine mean at SS
     - partition registers against the spine, SS / FF
     - setup WNS at SS
     - hold WNS at FF
   * - builder's, with insertion delay
     - provisional
     - 367 to 388 ps
     - 637 ps
     - -5.6 / -20.2 ps on average, with 21 / 24 ps between pins
     - +45.3 ps
     - -97.0 ps, repair stopped
   * - own trunk
     - real
     - 290.2 to 292.2 ps
     - 509.0 ps
     - +6.9 / +15.4 ps
     - +34.4 ps
     - +5.0 ps

Both rows are estimates from placement parasitics. The own-trunk row is after repair, which added about 1,030 cells. The pin arrivals per partition are in `build/kearsarge_ccb/reports/4_2_cts_partition_clocks.rpt`.

The spine's insertion delay is high for a 941 ps clock, because the partitions' pins arrive about 290 ps after the port at SS and their own trees add 225 ps. The clock paths of a partition and of the spine part at the port, so the 5% derate falls on nearly all of both. A shorter trunk (a larger root buffer, fewer trunk stages) would give that time back.
