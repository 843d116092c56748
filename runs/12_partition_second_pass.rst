Second pass of the partition
============================

We took the partition through a second clock tree, global route and detailed route with the fixes below, in a
variant folder so that the views used by the top stayed as they were. The pass started from the first pass's
scan-stitched database (same placement, same chains), with the pin shapes of the new floorplan applied to it. The
floorplan script now writes exactly those shapes, which we checked by comparing every signal pin of a fresh floorplan
with the variant's. Eight threads throughout.

Lane pins and M4 spacing
------------------------

The 36 M4.S.2 markers were not between router wires. The first M5 strap pair stands at x = 0.300 um, and the M2 to
M5 via stacks on every other rail leave M4 pads from x = 0.248 to 0.352 um. A lane pin ended at x = 0.240 um, so
wherever a pin's track lay within 24 nm of such a rail, the pin end faced a pad 8 nm away::

    M4.S.2 0.24 24.018 0.24 24.024      pin lane_rx_block[132], 24.000 to 24.024
    M4.S.2 0.248 24.018 0.248 24.024    VIA45 pad of the strap at x = 0.300, 24.018 to 24.042

In the GDS this was true of 40 of the 272 west pins (the sign-off deck ran on 36 of 81 windows and found 18 of
them). The east edge has no strap within 80 nm of its pin ends. Spacing the pins further apart would not help,
because the pads follow the rails, so the pins are now 0.192 um long on both edges and on `core_clk`, which leaves
56 nm to the pads. Pin centres and tracks are unchanged, and so is the outline (87.264 x 86.400 um).

Clock tree
----------

The 24 clock pins over 60 ps all sat on four leaf nets, the ones that the SRAM clock pins had been hung on after
the tree (two pins of 25 fF each per SRAM)::

    g_lane[0].fabric_start_port$_SDFF_PP0_/CLK slew 91.0 net clknet_leaf_115_core_clk_regs (BUFx8, 11 sinks)

Each SRAM now gets a BUFx8 of its own, placed beside its pin column and driven from the net above the leaf of its
nearest ungated flop, so it stays at the flops' level of the tree. The clock arrival spread at SS after the tree
fell from 228.5 to 285.6 ps to 228.5 to 267.0 ps.

The clock gates are on the tree's macro branch and reach their CLK about 100 ps before their flops, which is
what balances the flops behind them. We checked the enable slack of all 32 gates on the first pass's global route.
Only the four delay-monitor reading gates and the control gates of lanes 0 and 1 were within 20 ps, the worst at
-27.6 ps. We left their clocks where the tree put them, because the second repair round below closed those enables
without useful skew.

Repair at global route
----------------------

Repair on routed parasitics now runs twice, each round with repair_design (15% slew margin), setup repair to a
5 ps margin, and hold repair to 14 ps, followed by legalization and an incremental global route. Setup repair first
works in LVT and RVT, and releases SLVT only if it falls short. Round one left setup at -14.8 ps on the reading
gate of lane 3 and hold at -5.5 ps after rerouting (it had reached +3.6 ps before). Round two brought both back::

    [INFO RSZ-0040] Inserted 18 buffers.
    [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 111 hold buffers.
    setup WNS 6.3 ps
    hold WNS 12.4 ps

The VT swaps went to LVT, and no SLVT cell was used (0.0% of cells). Global routing had no overflow (M2 44%,
M3 40%, M6 33%), with 179,732 um of wire.

ECO stage
---------

A new stage (`make partition-eco`) reads the routed database with its extracted parasitics, repairs slew, setup
and what hold still fails (2 ps margin), puts a delay buffer in front of any hold endpoint that repair leaves,
legalizes with every unchanged cell locked, destroys the wires of the touched nets and routes them again. With
nothing to repair it passes the database on unchanged. The final stage now reads the ECO's database and its own
extraction. A trial on the first pass's routed database found 119 hold endpoints under 10 ps and 2 setup
endpoints, inserted 117 hold buffers and changed 121 cells, and then had 438 router violations after the first
detailed-route pass. We stopped that trial after 30 minutes to free cores for the second pass, so the stage's
reroute has not yet been seen to converge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - cells
   * - clock tree, repaired (first pass)
     - +4.9 ps
     - +7.7 ps
     - 24,547
   * - global route, repaired (first pass)
     - -27.6 ps
     - +1.7 ps
     - 24,940
   * - routed, extracted (first pass)
     - -15.0 ps
     - -4.4 ps
     - 24,940
   * - clock tree, repaired
     - +4.9 ps
     - +7.7 ps
     - 24,345
   * - global route, first
     - -75.6 ps
     - -10.2 ps
     - 24,345
   * - global route, round one
     - -14.8 ps
     - -5.5 ps
     - 25,429
   * - global route, round two
     - +6.3 ps
     - +12.4 ps
     - 25,632
   * - routed, extracted
     - +21.6 ps
     - +7.1 ps
     - 25,632

Hold after the tree stayed at +7.7 ps against its 10 ps target, as in the first pass, because legalization after
the hold repair moves the new buffers.

Detailed route and extraction
-----------------------------

Detailed routing took 96 minutes on a loaded machine: 8,126 violations after the first pass, 0 after 16 passes.
Extracted with the platform's rules, the routed partition meets setup by 21.6 ps at SS and hold by 7.1 ps at FF,
both with the test controls free, so the chain hops are included. The ECO stage found nothing to repair on it::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    ECO cells: 0 new, resized or moved

Sign-off
--------

`signoff run signoff/ccb_partition.toml -D build=build/ccb_partition/pass2 --only timing,electrical,clocks,drc,routing`
on this layout passes slack (setup and hold in both modes at every corner), electrical (the nine slew misses are
gone), clocks (no clock pin over 60 ps at TT), routing, parasitics, corners, sdc, constrained and exceptions. Its
only failures are the pending rows for those misses, which now match nothing.

Not done
--------

The DRC part of that run was still going when this record was written, so the M4.S.2 fix is shown by the geometry
above and not yet by the deck. The timing views of the second pass are written, but the views used by the top are
still the first pass's until DRC is known. The ECO stage's reroute has been seen only in the stopped trial above.
