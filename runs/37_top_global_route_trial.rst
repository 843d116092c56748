Top to global route with the fixes for run 34's misses
=======================================================

The top was taken from its synthesized netlist to global route at commit `33a108a`, at four threads, on the
partition views of run 33 with the abstract of commit `e56b9a2` written from run 33's routed partition. The
partition was being rebuilt at the same time (run 38), so this run judges the top's own changes at global
route. Its database is not used further.

Power grid
----------

- M7 width (960 `M7.W.2` markers in run 34). The M6-to-M9 stacks land on M7 as the union of the V6 and V7
  arrays. At pdngen's twelve columns the V7 array's landing was 1.542 um wide, against 0.640 um allowed in x.
  The stacks are now four cuts wide (`-max_columns 4`), which gives 0.630 um with the V7 enclosure of 0.128 um.
  Every M7 landing in the new grid is 0.374 or 0.630 um wide (4,602 and 4,471 shapes).
- SRAM pair straps. A second M9 pattern in the core grid was dropped by pdngen without a message, and the
  0.4 um M9 pieces that run 34's bump list took a source from are pdngen's own, along the die edges. Drawn
  in a macro grid of the partition instead, the straps came out, but the grid check then found the partition
  pins' M1 ends unconnected (1,000 and more PSM-0038 warnings). The straps are therefore drawn after pdngen:
  56 M9 straps, 1.2 um wide, with 448 vias to the partition grid's M8 straps. `check_power_grid` finds both
  nets connected.
- The bump list takes only M9 straps of 1 um and wider.

Slew estimate
-------------

Run 34's worst slew, `_10651_/A` at 484.9 ps at SS, is the far end of a 170 um M3 net driven by a BUFx3. The
route of that net was read again with the guides of a new global route: the estimate gives 273.7 ps, the
extracted route 484.8 ps, on the same layers (the guide and the wire are both M3 for 169 um). A fit of
extracted resistance and capacitance against routed length by layer, over 4,000 nets of run 34
(`scripts/rc_fit/fit_layer_rc.py`), gives 33.4 ohm/um on M3 (36.3 in the platform's estimate), 19.7 on M4
(20.3), 20.3 on M5 (19.3) and 14.1 on M7 (12.5), and capacitance within 10% on M2 to M5. The layer values are
therefore not what the estimate misses, and this run did not find the cause. Such nets are now split at
100 um before and after the tree, and repair at global route keeps 20% of slew and capacitance margin.

Hold estimate
-------------

Hold at FF on run 34's global route was read against its extracted route, endpoint by endpoint (979 endpoints
under 40 ps in the estimate). The estimate is within 2.2 ps at the 90th percentile and 17.3 ps at the 99th,
but up to 28.6 ps optimistic on the scan inputs of the fabric bus taps, where all 21 extracted misses lay (at
3.8 to 17 ps in the estimate). A margin of 30 ps on every scan input would have buffered 4,199 of them; the
flow buffers the scan inputs under 15 ps instead (899 in this run), and leaves what the route still misses to
the ECO, whose reroute now keeps every other wire (run 36).

Results at global route
-----------------------

::

    partition clock pins: 262.4 to 263.4 ps at SS, 162.4 to 163.4 ps at FF (NDR trunk)
    shift hold buffers (grt_shift_hold): 274
    [INFO RSZ-0034] Found 84 slew violations.
    [INFO RSZ-0037] Found 90 long wires.
    [INFO RSZ-0038] Inserted 163 buffers in 103 nets.
    [INFO RSZ-0032] Inserted 147 hold buffers.
    shift hold buffers (grt_scan_hold): 899
    Total overflow 0, M3 at 34.95% of its resources
    setup WNS -22.3 ps, TNS -22.3 ps; hold WNS 3.2 ps; spine cells 27266

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 34
     - this run
   * - overflow
     - 0
     - 0
   * - setup WNS at SS
     - +23.3 ps
     - -22.3 ps (one endpoint)
   * - hold WNS at FF
     - +3.9 ps
     - +3.2 ps
   * - spine cells
     - 24,499
     - 27,266

The one setup miss is `lane_phy_ready[16]` to `u_phy_control.phy_ready[16]`, whose wire from the die edge
now carries four repeaters. The resizer warns that wires split under 178 um gain delay (RSZ-0065). Run 34 came
out 78 ps better after extraction than at global route, so the route was started on this flow (run 41).
Not checked here: slew and hold on extracted parasitics, and DRC and LVS, which need the routed top.
