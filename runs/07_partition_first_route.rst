First route of the partition
============================

We took the placed partition (the flow of commit ba8f35a) through scan stitching, the clock tree, global and detailed routing, fill and streaming with `make partition-views`, eight threads, both corners loaded from the clock tree on.

Scan and clock tree
-------------------

The stitch stage built eight chains on `core_clk` of 570 and 571 flops (4,562 in all), ordered along horizontal strips of 2.16 um. Every port got a buffer (340 inputs, 321 outputs), and repair buffered the scan enable (82 buffers on three nets). The flow timing sessions leave `scan_en` and `test_mode` free, so the hops from QN to SI are timed for hold.

The tree was built from `core_clk` with LVT buffers, `set_wire_rc -clock -layer M5`, and the eight SRAM clock pins off the tree. They were then put on the ungated leaf nets of their nearest flops, 2.4 to 7.3 um away. Hold repair then met every chain hop::

    [INFO RSZ-0046] Found 1650 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4070 hold buffers.

Most of these sit on chain hops between neighbouring flops on different leaves, and the rest on the SRAM inputs. They take the cell count from 20,477 to 24,547, which is where the plan's estimate of 24,500 lies.

Global and detailed route
-------------------------

Global routing had no overflow (M2 44%, M3 40%, M6 34% of its free tracks), with 180,640 um of wire. On routed parasitics setup fell to -85.3 ps, and repair brought it back to -27.6 ps with 390 more hold buffers. The worst paths end on clock gate enables, because the gates are clocked about 130 ps before the flops they feed::

    core_clk (in) ... clkbuf_leaf_5_core_clk/Y            1092.45
    g_lane[3].u_lane.u_delay_monitor.u_reading_gate.u_cell/CLK
    -27.61   slack (VIOLATED)

Detailed routing took 77 minutes on a loaded machine (peak 14.4 GB). It started at 7,403 violations after the first pass and reached 0 after 20 passes, most of the time in the stubborn-tile passes below 50 violations.

Extracted with the platform's rules, the routed partition misses setup by 15.0 ps, again at a clock gate enable (`core_reset_port` to `u_regs.g_lane[0].u_control_gate`), and hold by 4.4 ps on two chain hops and one fabric port path.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - setup TNS
     - hold WNS (FF)
     - cells
   * - clock tree, before repair
     - +1.1 ps
     - 0
     - -60.3 ps
     - 20,477
   * - clock tree, repaired
     - +4.9 ps
     - 0
     - +7.7 ps
     - 24,547
   * - global route, first
     - -85.3 ps
     - -122.0 ps
     - -13.0 ps
     - 24,547
   * - global route, repaired
     - -27.6 ps
     - -57.8 ps
     - +1.7 ps
     - 24,940
   * - routed, extracted
     - -15.0 ps
     - -19.6 ps
     - -4.4 ps
     - 24,940

Failed runs and their fixes
---------------------------

- The first clock tree stage finished but was rejected by the make rule, which fails a stage whose log holds a "not found" warning. With both corners loaded the timer also reports arcs that the fast Liberty has and the slow one lacks (STA-1111, "timing group ... not found in cell"). The rule now skips those lines.
- The detailed route stopped at once with DRT-0509, because `-bottom_routing_layer` is gone from this version. The layers are now set with `set_routing_layers`.
- The final stage first tried to swap setup-critical cells to SLVT on the routed wires, since the three Vt flavours share their layout. `repair_timing -setup -sequence vt_swap` crashed with a segmentation fault after finding the two violating endpoints, so the stage now goes on without it. It then stopped twice more: RSZ-0089 (no wire RC loaded) and DPL-0050 (no RVT filler offered, as the placer fills each gap by its Vt implant). Both are fixed.

Sign-off
--------

A whole `signoff run signoff/ccb_partition.toml` on this layout agrees with the flow's own figures: setup -14.96 ps (2 of 9,476 endpoints) and hold -4.41 ps in both modes. It also finds 9 pins at 0.331 ns of slew against 0.320 ns at SS, and 24 of 4,562 clock pins at 91 ps of slew at TT against the kit's 60 ps, so the tree needs a clock slew target. Port registers stay within the port skew bar. Structure first failed on 17 register bus inputs with no field behind them, which are now listed with their reason. DRC finds 36 M4 spacing markers (M4.S.2) at the ends of the west-edge lane pins, which stock blocks do not have. LVS, equivalence with both the netlist and the RTL, crossings, routing, parasitics, IR drop, power, bench, coverage, the constraint checks and placement passed. These misses stand in the pending list.

Not done
--------

The setup and hold misses above stand. The next round should release SLVT to repair at global route, where the gating-check paths sit, and repair hold to its 10 ps margin again after that, before a second detailed route.
