Top global route
================

The first global route of the top, on the provisional partition views, did not converge. It was still in its extra iterations after ten minutes, and a capped trial (two iterations, congestion allowed) ended with::

    Total         8376662       1504794           17.96%            23 / 35 / 32432
    [WARNING GRT-0115] Global routing finished with congestion.

Cause
-----

Nearly all the overflow was vertical, in the spine between y = 340 and 360 um, just south of the north station, and it spilled onto M7 over the row-0 partitions. A count of cells by height showed why. The north station's fence held its flops, but the 2,208 fabric port buffers and the inverters between the flops and those buffers were free, and the placer put them south of the fence. Every fabric bit then climbed past the station's lower edge twice, once into a flop and once back down to its inverter. Putting only the port buffers into the group made it worse (70,911 overflow), because the inverters stayed outside.

Fix
---

- The north station's group takes every buffer and inverter between a fabric output port and its flop (6,624 cells), and the fence is 28 um tall instead of 18.
- Global routing derates M3 to M7 by 10% instead of the partition's 25%. The spine carries the whole fabric bus below the north station, and M2 keeps 25%.
- The top now blocks its own routing over the partitions on M2 to M5 (0.5 um in from their edges, for pin access) and on M6 outside the bands that the partition keeps free, because the partition's real abstract shows only its own wires with gaps between them.
- `scan_en` is buffered at the scan stage (it had a fanout of 5,554 at global route).

The group and the derate went in together, so their shares of the cure are not separated.

Result
------

On the real partition views the global route converged after nine extra iterations with no overflow, 801,612 um of wire.

.. list-table::
   :header-rows: 1

   * - run
     - views
     - overflow
     - setup WNS at SS
     - hold WNS at FF
   * - trial, port buffers free
     - provisional
     - 32,432 (two iterations)
     - not timed
     - not timed
   * - final
     - real
     - 0
     - +9.8 ps
     - +5.0 ps

Timing is from global-route parasitics. The worst setup path at SS is the scan output `scan_out[5]` in `func`, whose 376 ps output delay (40% of the core period) leaves little for the long return from the north station to the south edge. Detailed route, fill, extraction and the GDS were not finished in this run.
