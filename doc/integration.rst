kearsarge-ccb integration notes
===============================

kearsarge-ccb is placed in the chip as one hard block of 304.992 x 371.520 um in ASAP7. It takes 32 CPRI lanes from the PHYs on its west and east edges, hands them to the switch fabric on its north edge, and takes APB, frame timing, clocks, resets and scan on its south edge. Inside, eight copies of one lane partition stand in two columns around a spine. These notes give what the chip must provide and respect at the block's boundary.

The partition is signed off (runs 39 and 48, on the partitions of runs 38 and 46), and so is the top (run 54, on the top of run 53); see the last section. The current top is run 53: run 47's detailed route, which rebuilt run 43 from an empty build folder on the partition of run 46 (the same as run 38 in every figure) and repeats it up to detailed routing, with an ECO of Vt swaps only (registers, six data-path inverters and RVT port drivers; below). Run 43 was built on the final views of the partition of run 38 with the grid and flow changes described below, Run 47's detailed route is the same as run 43's, so the clock and grid figures measured on run 43 stand for it; they were not measured again. Run 43 took run 41's database after its scan stage (same synthesis, floorplan, grid, placement and scan chains) and built the clock tree, routing, ECO and final stages again. We measured the clock figures on the routed database of run 43 with its extracted parasitics and the partition views of run 38 by `bash scripts/integration/run.sh`, one corner per session, which writes its results and the checksums of its inputs to the folder that `CLOCK_OUT` names (`build/doc-work/clocks` by default). Every figure names its run. A few figures still come from run 34, the earlier top, which was built on views of the partition written before its ECO stage (run 32) and streamed with the partition of run 33. They have no run 43 equivalent yet and say run 34 where they stand.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. It was fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - object
     - lower left (um)
     - size (um)
     - orientation
   * - die
     - 0, 0
     - 304.992 x 371.520
     - R0
   * - `u_partition_w0` to `w3` (rows 0 to 3, north to south)
     - 5.184, 279.936 / 188.352 / 96.768 / 5.184
     - 87.264 x 86.400
     - R0
   * - `u_partition_e0` to `e3`
     - 212.544, same rows
     - 87.264 x 86.400
     - MY
   * - spine
     - 92.448, 0
     - 120.096 x 371.520
     -

The 5.184 um strips along the west and east edges hold the lane port buffers and their taps. Outside the spine, the 5.184 um channels between rows and the bands north of row 0 and south of row 3 hold no cells, only routes and supply straps.

Every pin lies on the die boundary. The lane pins stand level with the partition pins that they feed, so each lane wire crosses the edge strip straight.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - place (run 43)
   * - lanes 0 to 15
     - `lane_rx_block`, `lane_rx_valid`, `lane_slip`
     - west
     - M4
     - y 7.3 to 366.2 um, lane 0 at the north, each lane's 68 pins together
   * - lanes 16 to 31
     - the same
     - east
     - M4
     - mirror of the west edge
   * - PHY control
     - `lane_phy_ready`, `lane_phy_enable`
     - west (lanes 0 to 15), east (16 to 31)
     - M4
     - y 18.9 to 366.3 um, level with the free M6 tracks over the lane's partition
   * - fabric
     - `fabric_block`, `fabric_valid`, `fabric_start`, `fabric_filler`
     - north
     - M3, M5, M7 in turn
     - x 94.5 to 210.5 um over the spine, lane 0 at the west, each lane's 69 pins together
   * - APB
     - `apb_clk`, `apb_rst_n`, `apb_p*`, `scan_in[16]`, `scan_out[16]`
     - south
     - M5
     - x 94.4 to 149.9 um
   * - core clock
     - `core_clk`
     - south
     - M7
     - x 152.528 um, under the clock trunk at the spine centre
   * - frame timing, reset, test
     - `core_rst_n`, `frame_sync`, `frame_number`, `scan_en`, `test_mode`, `scan_in[15:0]`, `scan_out[15:0]`
     - south
     - M5
     - x 153.1 to 180.5 um

Lane pins are 0.072 x 0.024 um and the north and south pins 0.032 x 0.128 um. The exact places are in the top's DEF. The floorplan script derives them from the fixed outline and the partition's pins, so a rebuild on the same partition abstract puts them in the same places. Against run 34, which was built on an older abstract, 56 of the 64 `lane_phy_*` pins of run 43 stand up to 1.0 um away, and every other pin is where it was.

Layers
~~~~~~

- The partitions route on M1 to M6, with their signal pins on M4 and their supply pins on M6.
- In each partition, 16 horizontal M6 bands of 30 tracks (1.92 um) are reserved for the top, one in the middle of each gap between M6 supply pairs, every 5.4 um and snapped to the M6 tracks. In the partition's own coordinates the first band spans y = 2.544 to 4.464 um and the last y = 83.568 to 85.488 um. The bands hold 480 of the partition's 1,350 M6 tracks (35.6%). The top routes the 64 `lane_phy_*` nets in them between `u_phy_control` in the spine and the die edge, two tracks for each lane.
- The top routes signals on M2 to M7 and clocks on M4 to M7. It keeps out of the partitions on M2 to M5 (0.5 um in from their edges, for pin access) and on M6 outside the reserved bands. M7 over the partitions is free for the top.
- M8 and M9 carry power only, over the whole die.
- The top's router sees each partition's edge ring of 0.5 um as streamed, with its cuts and supply rails, and each signal pin drawn in full as a piece of its net's wire (38,943 shapes in the ring, run 38). The top therefore cannot jog onto a partition rail or place a via or wire end beside one of the partition's own at the edge.

Every layer from M1 to M9 is in use over the whole outline. The chip must treat the outline as a full blockage on M1 to M9 and reach the block only at its pins and, for power, at the M9 straps under its bumps.

Power
-----

The supply nets are `VDD` and `VSS`, with no other domain. The top's DEF lists them as special pins made of the M1, M2 and M6 rail and strap ends along the east die edge, but the block is meant to be fed from above through bumps on its M9 straps, as the IR analysis assumes.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - row pitch
     - cell rails, partitions and spine
   * - M5
     - vertical
     - 0.120, pairs 0.072 apart
     - 5.4
     - partitions and spine, four times as dense over each SRAM
   * - M6
     - horizontal
     - 0.288, pairs 0.096 apart
     - 5.4
     - partitions (their supply pins, VSS below VDD in each pair) and spine
   * - M8
     - horizontal
     - 1.6
     - 10.8 per net
     - over the partitions only, in the gaps between M6 pairs, the nets in turn
   * - M9
     - vertical
     - 1.6
     - 10 per net
     - whole die: VSS at x = 2.5 + 10k um, VDD at x = 7.5 + 10k um
   * - M9, SRAM pairs
     - vertical
     - 1.2
     - 10 per net
     - over the middle 34.72 um of each partition, its height only: VDD at x = 5 + 10k um, VSS at x = 10k um

M7 carries only the landings of the via stacks. A stack joins M9 to M6 at every crossing of an M9 strap with an M6 strap of the same net, over the partitions and in the spine. Each stack is at most four cuts wide, so that no M7 landing is wider than 0.630 um, under the 0.640 um that M7 allows. In run 34 the stacks were twelve cuts wide and their 1.542 um landings gave 960 M7 width markers. In run 37 every landing was 0.374 or 0.630 um wide.

The added M9 straps halve the M9 pitch over each partition's two SRAM pairs, which draw about twice the partition's mean current density. Each lies a quarter pitch after a base strap of the other net. pdngen drew none of them in run 34, so the power grid stage now draws them after pdngen: seven per partition and 56 in all, with 448 vias to the partitions' M8 straps (runs 37 and 41, and run 43, which keeps run 41's grid). `check_power_grid` finds both nets connected, and sign-off's grid check passes on run 43. pdngen also leaves 0.4 um M9 pieces along the west and east die edges (centred at x = 0.28 to 4.76 um and 300.12 to 300.36 um in run 34). They remain in the grid but take no bump feed point.

Bumps as assumed
~~~~~~~~~~~~~~~~

The IR analysis feeds the grid at the chip's bumps. `flow/top/bump_sources.tcl` (`make top-bumps`) writes the feed points into the top's sign-off configuration from the power grid stage's database, and the chip's bump plan must match them:

- Each net has bumps every 50 um in x and y, centred on the die. `VDD` bumps stand at x = 2.496 + 50i and y = 35.76 + 50j um (49 bumps), `VSS` bumps half a pitch away at x = 27.496 + 50i and y = 10.76 + 50j um (48 bumps).
- Each bump has a 16 um pad. Every M9 strap of 1 um or wider of the bump's net whose centre line lies under the pad is fed every 2 um along that line, from 1 um inside the pad's lower edge to 1 um inside its upper edge. A pad covers one or two base straps of its net, and a pad over an SRAM pair also covers up to two of the added straps.
- The configuration now holds 880 points for `VDD` and 830 for `VSS`, written from the grid of the current flow, and none lies on an edge piece. Run 34's configuration held 753 and 768, some of them on the edge pieces and one at (0.436, 228.76) um on no `VDD` wire, so sign-off could not compute the `VDD` drop of run 34 (see below).

The analysis holds every feed point at the ideal supply voltage.

IR drop budget
~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail for the block, shared as 0.5% in the partition and 2.5% at the top, because the drops of the two levels add. That uses the whole 3%, so none of it is left to the chip: the drop from the chip's supply to the bump pads (package, bumps and anything above M9) must be carried by the chip's own budget, outside the block's 3%. Each SRAM is assumed to draw 1.8 mW.

.. list-table::
   :header-rows: 1

   * - part
     - VDD
     - VSS
     - source
   * - partition
     - 0.246%
     - 0.248%
     - sign-off, run 39
   * - top
     - not computed
     - 1.379%
     - sign-off, run 34
   * - M6 between the top's stacks
     - 0.602%
     - at most 0.602%
     - `make m6-segments`, on the top's global-route grid before run 34
   * - sum
     - unknown
     - at most 2.229%
     -

The M6 figure is the worst strap of either net (a `VDD` strap of `u_partition_e0`), so on `VSS` the block uses at most 2.229% of its 3% so far. The top's figures are those of run 34's grid, without the added SRAM pair straps and with the old feed points. On the top of run 43, sign-off's ir check passes on both rails against 2.5%, with `VDD` fed at its 880 points and `VSS` at its 830: the worst static drop is 1.29% on `VDD` and 1.53% on `VSS` (sign-off, run 45); the table above still gives run 34's figures. `make m6-segments` on run 43 reads 0.602% at worst on M6 between the top's stacks (a `VDD` strap of `u_partition_e0`) and 2.385% in all with both levels' own drops, within 3%. On the testbench's workload the block draws 338.5 mW at TT (sign-off, run 34), 328.1 mW of it in the eight partitions. The partition of run 38 draws 41.05 mW at TT on its own (sign-off, run 39).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in func
     - period in shift
     - uncertainty (setup, hold)
   * - `core_clk`
     - south, M7, spine centre
     - 941 ps
     - 10 ns
     - 30 ps, 8 ps
   * - `apb_clk`
     - south, M5, west end of the spine
     - 10 ns
     - 10 ns
     - 30 ps, 8 ps

The two clocks are asynchronous in every mode, and the chip needs no timing relation between them. Every crossing between them is inside the block and bounded there. Both clocks drive every register through the block's own trees (`core_clk` through a trunk up the spine's centre with a branch to each row's two partition pins, and a separate spine tree balanced to it), so the chip delivers each clock to one pin. The trunk has a buffer every 30 um and splits at mid-height into a branch for each pair of rows, and each row's buffer drives a buffer halfway to each of its two partitions' pins. Its nets are routed at double spacing and the layer's default width (run 43). The rule of runs 37 and 41 also doubled the width, which broke M5's rectangle-only rule at the via landings in run 41. Trunk stages 60 um apart, with no buffer between a row's buffer and its pins, left the partitions' registers 18.4 ps late at FF against the balance made at SS in the first clock tree of run 43.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the latency from each clock pin to the clock pins of the registers in ps, with extracted parasitics and the 5% derates, midway between early and late. Partition registers are the arrival at each copy's clock pin in the top plus their latency from that pin in the partition's own views, with the pin driven at the mean slew that the top gives it (35.4 ps at SS, 27.7 ps at FF). The figures are from run 43 with the partition views of run 38. Lockup latches count on their active (falling) edge.

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - `core_clk`, spine flops and lockup latches
     - 5,516
     - 455.2
     - 510.5
     - 562.2
     - 279.5
     - 315.3
     - 343.9
   * - `core_clk`, partition clock pins
     - 8
     - 307.3
     - 310.3
     - 313.6
     - 195.9
     - 199.1
     - 202.2
   * - `core_clk`, inside a partition from its pin
     - 4,566
     - 198.6
     - 212.7
     - 249.7
     - 119.7
     - 129.9
     - 158.6
   * - `core_clk`, every register of the block
     - 42,044
     - 455.2
     - 521.4
     - 563.3
     - 279.5
     - 327.2
     - 360.8
   * - `apb_clk`, every register
     - 93
     - 85.6
     - 88.5
     - 90.0
     - 48.4
     - 51.3
     - 52.5

The skew over every `core_clk` register of the block is 108.1 ps at SS and 81.3 ps at FF, and over the `apb_clk` registers 4.4 ps and 4.1 ps (run 43, partition views of run 38). The eight partition clock pins lie within 6.3 ps of each other at both corners, against 8.8 ps at SS in run 34, and their slew is 30.8 to 40.7 ps at SS (60.4 to 102.9 ps in run 34). The 42,044 `core_clk` sinks are 5,388 spine flops, 128 lockup latches, 36,496 partition flops and 32 SRAMs. Sign-off on run 34 gives the same mean spine arrival (462.8 ps at SS, 352.5 ps at TT, 288.9 ps at FF for `core_clk`, 86.5, 63.4 and 50.3 ps for `apb_clk`) in both modes, and 45.5 ps of clock-pin slew at TT against 60 ps.

The port timing below counts from the mean spine arrival, 510.5 ps at SS and 315.3 ps at FF after the edge at the `core_clk` pin, and 88.5 ps and 51.3 ps for `apb_clk` (run 43). The chip's registers that launch into the block or capture from it should therefore be clocked that much after the block's clock pin, so that the chip can treat each clock pin as an early pin of that latency. The registers behind each port group stand this far from that mean (run 43, partition views of run 38):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS (ps)
     - FF (ps)
   * - lane inputs
     - partition input registers, `u_phy_control.phy_ready`
     - -34.8 to +16.4
     - -26.1 to +14.6
   * - lane outputs
     - partition `lane_slip` registers, `u_phy_control.lane_phy_enable`
     - -34.6 to +17.3
     - -25.7 to +20.3
   * - fabric outputs
     - north station
     - -24.2 to +38.6
     - -17.1 to +28.6
   * - frame timing inputs
     - `u_time_base` port registers
     - -21.2 to -13.7
     - -15.2 to -11.3
   * - `scan_in[15:0]`, `scan_out[15:0]`
     - first and last flops of the chains
     - -27.3 to +35.4
     - -20.6 to +26.6
   * - APB
     - APB slave
     - -2.9 to +1.5
     - -2.9 to +1.2

Sign-off's own check of port registers against the mean passes in run 34 at 32.1 ps (SS), 28.6 ps (TT) and 26.1 ps (FF) against 47.05 ps. Its clocks check, which holds this check and the clock-pin slew, also passes on run 43 (sign-off, run 45); its figures for run 43 are not copied here.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - what it times
   * - func
     - `scan_en` = 0, `test_mode` = 0
     - `core_clk` 941 ps, `apb_clk` 10 ns
     - every functional path, and the scan ports as chain ends at 40% of the period
   * - shift
     - `scan_en` = 1, `test_mode` = 1
     - both 10 ns
     - the chains, with every port at 40% of the period and the resets as ordinary inputs

Setup is closed at SS (0.63 V, 100 C) and hold at FF. The clock gates take `scan_en` on their SE pin and pass the clock in shift. The capture cycle of a scan test (`scan_en` 0, `test_mode` 1) is no mode of its own. Its paths are the functional ones, which func times at 941 ps, except the reset paths that `test_mode` selects, which shift times.

Port timing
-----------

The constraints assume every input driven by `BUFx2_ASAP7_75t_L` and every output loaded with 5 fF, so the chip's drivers must be at least that strong and its loads no heavier. Delays count from the mean clock arrival at the spine's registers of the named clock, as the sign-off configuration requires (the `-reference_pin` of each delay names a register at that mean). The chip's side of each path, from its launching register to the pin or from the pin to its capturing register, may take at most the late figure, and its early figure is the least that the block allows.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - func late, early (ps)
     - shift late, early (ps)
   * - lane in
     - `lane_rx_block`, `lane_rx_valid`, `lane_phy_ready`
     - `core_clk`
     - 380, 0
     - 4,000, 0
   * - lane out
     - `lane_slip`, `lane_phy_enable`
     - `core_clk`
     - 380, 0
     - 4,000, 0
   * - fabric out
     - `fabric_block`, `fabric_valid`, `fabric_start`, `fabric_filler`
     - `core_clk`
     - 470, 0
     - 4,000, 0
   * - frame in
     - `frame_sync`, `frame_number`
     - `core_clk`
     - 420, 0
     - 4,000, 0
   * - scan, core
     - `scan_in[15:0]`, `scan_out[15:0]`
     - `core_clk`
     - 376 (40% of the period), 0
     - 4,000, 0
   * - APB in
     - `apb_psel`, `apb_penable`, `apb_pwrite`, `apb_paddr`, `apb_pwdata`, `apb_pstrb`, `apb_pprot`
     - `apb_clk`
     - 4,500, 0
     - 4,000, 0
   * - APB out
     - `apb_prdata`, `apb_pready`, `apb_pslverr`
     - `apb_clk`
     - 4,500, 0
     - 4,000, 0
   * - scan, APB
     - `scan_in[16]`, `scan_out[16]`
     - `apb_clk`
     - 4,000, 0
     - 4,000, 0
   * - resets
     - `core_rst_n`, `apb_rst_n`
     - none
     - at most 941 to the synchronizer, no hold
     - 4,000, 0 on their own clock

At SS, for example, a lane input must reach its pin within 380 ps of the mean arrival, which is 890.5 ps after the edge at the `core_clk` pin in run 43, and must not change before that mean arrival (510.5 ps after the edge). From a fabric pin the chip has 470 ps, its own setup included, to a register clocked at the mean arrival. The block keeps the rest of each cycle, 531 ps on lane paths and 441 ps on fabric paths after the 30 ps uncertainty. `apb_pprot` and `apb_paddr[1:0]` are not read.

Partition budgets
~~~~~~~~~~~~~~~~~

One SDC and budget serve all eight partition copies. Each partition budget counts from the mean arrival at the partition's own registers, which the top's clock tree balances to the spine's mean with balance buffers at the root (four in run 43, two in run 34). On the extracted run 43 the partitions' registers are 12.5 ps later on average than the spine's at SS and 13.7 ps at FF (9.7 ps and 12.3 ps in run 34), so insertion delay cancels at both levels and only the skew of the port registers remains. The lane budgets derive from the top's as follows, and the other groups are registered at both ends of a spine wire:

- Lane inputs: the top gives the PHY 380 ps to its pin. The partition's late budget of 480 ps leaves the top 100 ps for the driving cell, the port buffer (26 to 29 ps) and the wire across the edge strip. Its early budget is -12 ps, because a lane input reaches the west partitions' pins before their mean arrival.
- Lane outputs: the top gives the PHY 380 ps from its pin, and the partition's 460 ps leaves 80 ps for the wire and port buffer from the partition pin to the die edge.
- Fabric, register bus and time bus: the partition's pins face the row stations in the spine, and each side gets about half the cycle (470 ps late). The early figures of the fabric outputs (-40 ps) and register bus outputs (-15 ps) allow for the stations being clocked up to about 31 ps after the partition's mean.
- Scan: 660 ps in and 530 ps out, because the top's lockup latches pass scan data on the falling edge.

The document Port budgets holds each group's budget against the worst flat figure over the eight copies. On the final views of both levels (runs 38 and 43) 8 of the 9 groups are within their budget. Every late figure is within (the lane inputs at most 456.6 ps against 480 ps), and one early figure is under its minimum: the lane inputs reach -13.3 ps against -12 ps. The fabric outputs are now within at -29.5 ps against -40 ps. On runs 33 and 34 the lane inputs had reached -15.7 ps and the fabric outputs -41.3 ps.

Scan
----

The block has 17 scan chains, all on the south edge. Chains 0 to 15 are on `core_clk`. Chain k of 0 to 7 threads spine flops and chain k of `u_partition_w3`, `w2`, `w1` and `w0` in that order, and chain k of 8 to 15 threads chain k - 8 of `e3` to `e0`. Chain 16 holds the 93 `apb_clk` flops of the spine and crosses no partition. A lockup latch (`DLLx1_ASAP7_75t_L`, open while `core_clk` is low) stands at every entry into and exit from a partition, eight on each core chain and 128 in all. Lockup latches take no shift cycle. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - spine flops
     - partition flops
     - length
     - output
   * - 0
     - `core_clk`
     - 341
     - 2,284
     - 2,625
     - inverted
   * - 1
     - `core_clk`
     - 337
     - 2,284
     - 2,621
     - inverted
   * - 2
     - `core_clk`
     - 337
     - 2,280
     - 2,617
     - inverted
   * - 3 to 6
     - `core_clk`
     - 336
     - 2,280
     - 2,616
     - true
   * - 7
     - `core_clk`
     - 335
     - 2,280
     - 2,615
     - inverted
   * - 8
     - `core_clk`
     - 339
     - 2,284
     - 2,623
     - inverted
   * - 9
     - `core_clk`
     - 337
     - 2,284
     - 2,621
     - inverted
   * - 10, 11
     - `core_clk`
     - 337
     - 2,280
     - 2,617
     - inverted
   * - 12 to 15
     - `core_clk`
     - 336
     - 2,280
     - 2,616
     - true
   * - 16
     - `apb_clk`
     - 93
     - 0
     - 93
     - inverted

The lengths and polarities are those of runs 41 and 43, which share one scan stage (`reports/scan_chains.txt` in the top's build folder, which also gives every flop's position and polarity). The spine's flops are the same as in run 34 but shared out among the chains in another order, so that chain 0 is now longer by one flop and nine chains end inverted instead of three. The partition's own chains hold 571 flops (chains 0 and 1) or 570. In all, 41,977 flops are on chains, which is every flop of both levels. `make scan-shift-top` on run 43 loaded, captured once and unloaded every chain in a simulation of the routed netlists of the top and of the partition of run 38, and all 17 chains passed with the lengths and polarities above (41,977 flops). Run 41 wrote no routed database, so the simulation was not run on it. On run 34, with its own chains, all 17 had passed as well.

Shift procedure:

1. Hold `test_mode` at 1 for the whole test. The reset inputs then act directly, without their synchronizers and without the core reset's stretch.
2. Run both clocks at 10 ns. Their phase against each other is free, because no chain crosses between them.
3. With `scan_en` at 1, drive each `scan_in` bit within 4 ns after the clock edge and sample each `scan_out` at least 4 ns before the next edge, both counted from the mean clock arrival as in func (shift mode, 40% of the period). Load takes 2,625 cycles, the longest chain.
4. Set `scan_en` to 0 for one capture cycle of both clocks, then set it to 1 and unload while the next pattern loads.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - while it is asserted
     - after release
   * - `core_rst_n`
     - asynchronous, active low, at least three `core_clk` cycles
     - the whole core domain is reset. Lane blocks are dropped. `fabric_valid`, `fabric_start`, `fabric_filler`, `lane_slip` and `lane_phy_enable` are 0. APB accesses end with `apb_pslverr`
     - the spine leaves reset 64 cycles after its synchronizer (two cycles) sees the release, the partitions three cycles later. The APB domain sees the end two or three APB cycles after that
   * - `apb_rst_n`
     - asynchronous, active low, at least three `apb_clk` cycles
     - `apb_pready` is 0 from the synchronizer's delay on. Lane traffic goes on
     - the APB slave takes transfers two or three `apb_clk` cycles after the release

Every register of the block is reset synchronously, because the kit's scan flops have no reset pin. Both clocks must therefore run while their reset is asserted, and the outputs are undefined from power-up until a reset has been clocked in. The four-state check (`make xcheck`) shows `fabric_valid`, `fabric_start`, `fabric_filler`, `lane_slip`, `lane_phy_enable`, `apb_pready` and `apb_pslverr` known for 1,000 core cycles after the resets, with every data input unknown.

The chip's sequence:

1. Assert both resets with both clocks running, for at least three cycles of each clock. They need not be released in any order.
2. After `core_rst_n` rises, APB accesses end with `apb_pslverr` until the APB domain sees the core reset end, about 66 core cycles and two or three APB cycles later. The testbench finds the first error-free access starting within 70 core cycles and six APB cycles (`+test=core_reset`).
3. Program the block. `PHY_ENABLE` is 0 after every core reset, so `lane_phy_enable` must be written again. `LANE_CONTROL` comes out of reset with every lane enabled, a fill target of one entry and a slip wait of 32 blocks.
4. Deliver `frame_sync` (or set `free_run`). The time base starts on the first `frame_sync` after the core reset has ended, and one during the reset is ignored. Each lane starts sending at the first start block after it is locked, aligned and the time base has started.

A core reset alone leaves the APB domain running, and an APB reset alone leaves lane traffic running. The outcome of an access that meets either reset is given in the document kearsarge-ccb interface (Where requests meet). In test mode the resets follow their pins directly, and register access is not supported.

Partition sign-off
------------------

The whole sign-off run on the partition of run 38 gives SIGNOFF PASS with 28 checks passed (run 39).

.. list-table::
   :header-rows: 1

   * - figure
     - run 39
     - limit
   * - setup slack, worst over modes and corners
     - +16.7 ps (func, SS)
     - 0
   * - hold slack, worst over modes and corners
     - +4.7 ps (FF, both modes)
     - 0
   * - clock pin slew at TT
     - 53.8 ps
     - 60 ps
   * - static IR drop, `VDD` and `VSS`
     - 0.246% and 0.248%
     - 0.5% each, the partition's share
   * - power at TT on the testbench's workload
     - 41.05 mW
     -
   * - die area
     - 7,539.6 um2 (87.264 x 86.400 um)
     - 7,540 um2

What is not signed off
----------------------

Nothing, as of sign-off runs 48 (partition of run 46) and 54 (top of run 53): both give SIGNOFF PASS, and `signoff/pending` is empty. The whole top run passes all 30 of its checks that apply: lock, size, structure, design, equiv, placement, bench, rtl, coverage, gatesim, grid, mutants, power, lvs, macros, parasitics, electrical, slack, corners, ir, crossings, drc, exceptions, constrained, sdc, clocks, routing, levels, goals and faults. Release 1.0 is commit `481e649`: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it gives SIGNOFF PASS with `--release` at both levels and rebuilds the databases of runs 46 and 53 with the same checksums (run 55).

The sign-off run on run 47's top (run 50) had failed `routing` and `drc` on 46 spacing markers in one box at the north fabric station, where that ECO had routed five delay buffers beside held wires. Run 53's ECO closes the same hold miss (-0.7 ps at `u_fabric_bus.g_station_north[19].station_block[48]/D` in run 45) with no new cell: the inverter on each of the last six hold paths takes the RVT cell of its footprint, and hold is +2.1 ps at FF in sign-off and in the flat timing run (runs 53 and 54). The early `lane_*` budget (-13.3 ps against -12 in run 43) is met by RVT port drivers (-11.4 ps, runs 47 and 53).

The other items that run 34 left open pass in the sign-off runs on runs 43, 47 and 53. The hold misses at the scan inputs `u_fabric_bus.g_row[0].g_lane[7].tap_block[1]/SI` (-6.8 ps) and `g_row[2].g_lane[5].tap_block[13]/SI` (-2.7 ps) are gone, because scan inputs under 15 ps of hold at FF are buffered before routing. The electrical check passes, with the wires split at 100 um and slew and capacitance repaired with 20% of margin (run 34 had 175 pins over 320 ps at SS) and `scan_out[16]` given its port buffer. The drc check passed in run 45 on the 236 of the die's 1,178 windows that the deck ran on, where run 34 had 960 M7 width markers on the via-stack landings and three M4 and V4 spacing markers. The lvs check passes, where run 34 had two shorts. The kit has no LVS deck, so the check traces the GDS's metal and vias to the cells' pins, extracts no device and does not look inside the partitions. The macros check passes with the top built on the final views of run 38. The ir check passes on both rails against the top's 2.5%, with the SRAM pair straps drawn and the feed points on straps of 1 um and wider, where run 34 could not compute `VDD` because a feed point lay on no `VDD` wire. The worst drop is 1.29% on `VDD` and 1.53% on `VSS` (run 45), and `make m6-segments` on run 43 gives 2.385% in all with the M6 segments and both levels' own drops, within 3%.

The latency (11 cycles, equal on all lanes) and throughput (0.346955 blocks per cycle per lane) targets are met in the testbench (runs 34 and 39), and the bench check passes in the sign-off runs on runs 43, 47 and 53. Setup at SS is +41.4 ps at the top in the flow's final extraction of runs 43, 47 and 53, and the slack check passes every item on run 53 (run 54), setup +13.9 ps and hold +2.1 ps at worst. SRAM-based timing figures rest on the macro's typical-only model, derated by 10%, and are estimates.
