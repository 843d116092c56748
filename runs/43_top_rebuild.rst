Top rebuilt from its clock tree with a new partition trunk
=========================================================

`make top` from the clock-tree stage on run 41's scan database (same synthesis, floorplan, grid, placement and
scan chains, partition views of run 38), at eight threads and twelve for detailed route, on an idle machine.

Clock tree
----------

Run 41's route had stopped at nine M5 rectangle-only markers on the partition trunk, whose non-default rule
asked for double width (run 41). The rule now keeps the default width and only doubles the spacing
(commit `fbe02d7`). A first tree with only that change (stages 60 um apart, each row's buffer driving both its
partitions' pins) gave, in the tree's estimate::

    slow: partition pins 292.6 ps, insertion delay 223.3 ps, spine registers 509.4 ps, offset +6.5 ps
    fast: partition pins 194.3 ps, insertion delay 137.5 ps, spine registers 313.4 ps, offset +18.4 ps

The trunk's wire delay hardly changes between corners while the spine tree's buffers speed up at FF, so a
balance made at SS left the partitions' registers 18.4 ps late at FF, a corner gap of 11.9 ps (0.2 ps in run
41 with the wider wire). That gap narrows the window of every port group that crosses into a partition, so the
route was stopped in its first pass. The trunk's stages are now 30 um apart and each row has a buffer halfway
to each of its two partitions' pins (commit `629527f`), so that buffers carry most of the trunk's delay::

    slow: partition pins 355.2 ps, insertion delay 223.3 ps, spine registers 558.9 ps, offset +19.5 ps
    fast: partition pins 226.8 ps, insertion delay 137.5 ps, spine registers 342.0 ps, offset +22.3 ps
    4 balance buffers (BUFx4_ASAP7_75t_L)
    partition clock pins at SS: 354.1 to 356.1 ps

The corner gap is 2.8 ps. The balance itself is coarse: it sizes its chain from the first buffer's step
(32.5 ps, the buffer that drives every spine root load), while the later buffers of the chain each move less,
so it stopped 19.5 ps short at SS where it aims at half a buffer.

Global route
------------

::

    shift hold buffers (grt_shift_hold): 252
    [INFO RSZ-0038] Inserted 150 buffers in 98 nets.
    [INFO RSZ-0032] Inserted 102 hold buffers.
    shift hold buffers (grt_scan_hold): 948
    global route: no overflow; setup WNS 33.8 ps, hold WNS 2.3 ps, 27,161 spine cells

Detailed route
--------------

The route took 3 h 25 min at twelve threads, 23 passes to no violation::

    this run: 9131 3354 2349 669 482 404 347 268 219 217 189 178 111 50 31 22 22 32 12 9 8 8 0
    run 41:  10097 3435 2562 794 605 510 488 418 412 341 283 204 126 96 53 41 41 83 30 25 25 12 ... 9 (stopped)

From pass 8 to pass 16 most markers lay in a box of 20 x 10 um at x 190 to 210 um, y 340 to 350 um, on M3,
where the north fabric station's gated clock nets and their tree (built with the tree's own doubled spacing)
meet the taps of row 0 and the fabric pins of `u_partition_e0`. Three rectangle-only markers on the port pin of
`fabric_valid[7]` at the north edge came in pass 10 and were gone by pass 21. Wire length 778,864 um, 279,382
vias.

ECO and final
-------------

The extracted route had setup +41.4 ps and hold -8.6 ps (TNS -115.7 ps), the misses on the row 0, lane 7 taps
into the north station `g_station_north[19]`, the same place as the route's cluster. The ECO stage swapped
the launching taps to RVT and left one endpoint under 0 and five under its 2 ps margin::

    u_fabric_bus.g_station_north[19].station_block[48]$_DFF_P_/D -0.7
    u_fabric_bus.g_station_north[19].station_block[54]$_DFF_P_/D 1.2   (and 1.4, 1.6, 1.9, 2.0 ps)

The final stage (fill, checks, extraction) read setup +41.4 ps and hold -0.7 ps. The flow's own check on the
final parasitics found no slew or capacitance violation at SS or FF. The stage from route to GDS took 12 min.
