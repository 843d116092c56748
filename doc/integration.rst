kearsarge-ccb integration notes
===============================

kearsarge-ccb is placed in the chip as one hard block of 304.992 x 371.520 um in ASAP7. It takes 32 CPRI lanes from the PHYs on its west and east edges, hands them to the switch fabric on its north edge, and takes APB, frame timing, clocks, resets and scan on its south edge. Inside, eight copies of one lane partition stand in two columns around a spine. These notes give what the chip must provide and respect at the block's boundary.

Every figure in these notes is from release 1.1 (commit `f63ce3a`), the latest signed-off release, and the make targets and folders named here are those of that commit. Its top is the ECO top of the time capture change, made on the routed database of the released top (the specification at that commit, Time capture change), and its partition is that of release 1.0.1, which the ECO does not change. The top's figures are from the build that run 66 signed off, and the partition's from its sign-off in run 57. We measured the clock figures on the ECO top's routed database and extracted parasitics (`build/time_capture/top`) with the partition's hand-off views, by `bash scripts/integration/run.sh` with `TOP_DB` and `TOP_SPEF` naming the ECO top's files, one corner per session. The script writes its results and the checksums of its inputs to the folder that `CLOCK_OUT` names, here `build/doc-work/clocks-capture`. The other figures are read from run 66's sign-off report, from the ECO top's database and reports, and from the own checks that run 65 ran on the same build.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. It was fixed at RTL freeze. The ECO kept the outline, the partitions' placement and every pin, and sign-off's frozen check finds no change to the released top's ports, pins, pin order, outline, placement or clock tree beyond the 36 new clock sinks that its configuration allows (run 66).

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
     - place (run 66)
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

Lane pins are 0.072 x 0.024 um and the north and south pins 0.032 x 0.128 um. The exact places are in the top's DEF. The floorplan script derives them from the fixed outline and the partition's pins, so a rebuild on the same partition abstract puts them in the same places. The `lane_phy_*` pins stand level with M6 tracks that the partition's abstract leaves free, so an abstract with other M6 shapes moves them.

Layers
~~~~~~

- The partitions route on M1 to M6, with their signal pins on M4 and their supply pins on M6.
- In each partition, 16 horizontal M6 bands of 30 tracks (1.92 um) are reserved for the top, one in the middle of each gap between M6 supply pairs, every 5.4 um and snapped to the M6 tracks. In the partition's own coordinates the first band spans y = 2.544 to 4.464 um and the last y = 83.568 to 85.488 um. The bands hold 480 of the partition's 1,350 M6 tracks (35.6%). The top routes the 64 `lane_phy_*` nets in them between `u_phy_control` in the spine and the die edge, two tracks for each lane.
- The top routes signals on M2 to M7 and clocks on M4 to M7. It keeps out of the partitions on M2 to M5 (0.5 um in from their edges, for pin access) and on M6 outside the reserved bands. M7 over the partitions is free for the top.
- M8 and M9 carry power only, over the whole die.
- The top's router sees each partition's edge ring of 0.5 um as streamed, with its cuts and supply rails, and each signal pin drawn in full as a piece of its net's wire (38,870 shapes in the ring, run 66). The top therefore cannot jog onto a partition rail or place a via or wire end beside one of the partition's own at the edge.

Every layer from M1 to M9 is in use over the whole outline. The chip must treat the outline as a full blockage on M1 to M9 and reach the block only at its pins and, for power, at the M9 straps under its bumps.

Power
-----

The supply nets are `VDD` and `VSS`, with no other domain. The grid below was read from the ECO top's database (run 66). The ECO added no supply shape, and the top's supply wires, vias and pins equal those of the released top shape for shape. The block is fed from above through bumps on its M9 straps, as the IR analysis assumes, so the hand-off abstract gives every M9 strap of each net as a pin of that net and no other supply pin (document Hand-off views, Abstracts). The top's DEF still lists the M1, M2 and M6 rail and strap ends along the west and east die edges as special pins, and the chip must not connect them.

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

M7 carries only the landings of the via stacks. A stack joins M9 to M6 at every crossing of an M9 strap with an M6 strap of the same net, over the partitions and in the spine. M7 allows a width of at most 0.640 um, and with the V7 enclosure four cuts at the 0.114 um pitch give a 0.630 um landing, so a stack is at most four cuts wide. Every landing in run 66 is 0.288, 0.374 or 0.630 um wide.

The added M9 straps halve the M9 pitch over each partition's two SRAM pairs, which draw about twice the partition's mean current density. Each lies a quarter pitch after a base strap of the other net. pdngen cannot add a second M9 pattern, so the power grid stage draws them after it, seven per partition and 56 in all, with 448 vias to the partitions' M8 straps (run 66). `check_power_grid` found both nets connected in that stage of the released top (run 55), whose supply wiring the ECO keeps, and sign-off's grid check passes on the ECO top (run 66). pdngen also leaves 0.4 um `VDD` pieces on M9 along the west and east die edges, centred at x = 0.28 to 4.68 um and 300.12 to 300.44 um. They remain in the grid but take no bump feed point.

Bumps as assumed
~~~~~~~~~~~~~~~~

The IR analysis feeds the grid at the chip's bumps. `flow/top/bump_sources.tcl` (`make top-bumps`) writes the feed points into the sign-off configuration that the released top and the ECO top share, from the power grid stage's database, and the chip's bump plan must match them:

- Each net has bumps every 50 um in x and y, centred on the die. `VDD` bumps stand at x = 2.496 + 50i and y = 35.76 + 50j um (49 bumps), `VSS` bumps half a pitch away at x = 27.496 + 50i and y = 10.76 + 50j um (48 bumps).
- Each bump has a 16 um pad. Every M9 strap of 1 um or wider of the bump's net whose centre line lies under the pad is fed every 2 um along that line, from 1 um inside the pad's lower edge to 1 um inside its upper edge. A pad covers one or two base straps of its net, and a pad over an SRAM pair also covers up to two of the added straps.
- The configuration holds 880 points for `VDD` and 830 for `VSS`. Every one lies on an M9 strap of its own net and 1 um or wider in the ECO top's database (run 66), so none lies on an edge piece. A feed point must lie on a wire of its net, because sign-off cannot compute the drop of a net with a feed point on no wire.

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
     - sign-off of the partition (run 57)
   * - top
     - 1.293%
     - 1.535%
     - sign-off of the ECO top, against its 2.5% (run 66)
   * - M6 between the top's stacks
     - 0.602%
     - 0.522%
     - `scripts/m6_segments.tcl` on run 66's build and report
   * - sum
     - 2.141%
     - 2.305%
     -

The partition's analysis holds its M6 supply pins at the ideal voltage, so `scripts/m6_segments.tcl` (`make m6-segments-capture` on the ECO top) computes the drop along those pins between the top's via stacks from the partition's currents. Its worst segment is on a `VDD` strap of `u_partition_e0`. The script adds the worst figure of each part over both nets, 2.385% in all, which is within 3%.

On the testbench's workload the block draws 339.1 mW at TT, 328.4 mW of it in the eight partitions, and one partition draws 41.05 mW on its own (sign-off, run 66). Each SRAM counts with its typical-only Liberty model and the 1.8 mW above, so the power and IR figures are estimates.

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

The two clocks are asynchronous in every mode, and the chip needs no timing relation between them. Every crossing between them is inside the block and bounded there. Both clocks drive every register through the block's own trees (`core_clk` through a trunk up the spine's centre with a branch to each row's two partition pins, and a separate spine tree balanced to it), so the chip delivers each clock to one pin. The trunk has a buffer every 30 um and splits at mid-height into a branch for each pair of rows, and each row's buffer drives a buffer halfway to each of its two partitions' pins. The short stages keep the partitions' registers about as close to the spine's mean at FF as at SS, where the balance is made (below). The trunk's nets are routed at double spacing and the layer's default width (run 66).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the latency from each clock pin to the clock pins of the registers in ps, with extracted parasitics and the 5% derates, midway between early and late. Partition registers are the arrival at each copy's clock pin in the top plus their latency from that pin in the partition's own views, with the pin driven at the mean slew that the top gives it (35.4 ps at SS, 27.7 ps at FF). The figures were measured on run 66's build. Lockup latches count on their active (falling) edge.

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
     - 5,552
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
     - 42,080
     - 455.2
     - 521.4
     - 563.3
     - 279.5
     - 327.2
     - 360.8
   * - `apb_clk`, every register
     - 93
     - 93.5
     - 96.5
     - 97.9
     - 52.2
     - 55.1
     - 56.4

The skew over every `core_clk` register of the block is 108.1 ps at SS and 81.3 ps at FF, and over the `apb_clk` registers 4.4 ps and 4.2 ps (run 66's build). The eight partition clock pins lie within 6.3 ps of each other at both corners, and their slew is 30.8 to 40.7 ps at SS. The 42,080 `core_clk` sinks are 5,424 spine flops (36 of them the capture registers of release 1.1), 128 lockup latches, 36,496 partition flops and 32 SRAMs. Sign-off's clocks check on run 66 gives the same mean spine arrival in both modes (510.5 ps at SS, 386.8 ps at TT and 315.3 ps at FF for `core_clk`, and 96.5, 70.3 and 55.1 ps for `apb_clk`), and 44.0 ps of clock-pin slew at TT against 60 ps.

The ECO kept the clock tree, but one of the nets that it rerouted (`partition_block[1006]`) now runs beside the wire from the `apb_clk` pin to the root buffer of its tree. In the extraction of run 66's build that raises the load on the pin's net from 5.5 fF to 7.3 fF, so every `apb_clk` register is 8.0 ps later at SS and 3.8 ps later at FF than in release 1.0.1. The chip must use the `apb_clk` figures of release 1.1.

The port timing below counts from the mean spine arrival, 510.5 ps at SS and 315.3 ps at FF after the edge at the `core_clk` pin, and 96.5 ps and 55.1 ps for `apb_clk` (run 66's build). The chip's registers that launch into the block or capture from it should therefore be clocked that much after the block's clock pin, so that the chip can treat each clock pin as an early pin of that latency. The registers behind each port group stand this far from that mean (run 66's build):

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
     - -3.0 to +1.4
     - -2.9 to +1.3

Sign-off's own check of the top's port registers against the mean passes in run 66 at 38.6 ps (SS), 31.5 ps (TT) and 28.5 ps (FF) against 47.05 ps.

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

At SS, for example, a lane input must reach its pin within 380 ps of the mean arrival, which is 890.5 ps after the edge at the `core_clk` pin on run 66's build, and must not change before that mean arrival (510.5 ps after the edge). From a fabric pin the chip has 470 ps, its own setup included, to a register clocked at the mean arrival. The block keeps the rest of each cycle, 531 ps on lane paths and 441 ps on fabric paths after the 30 ps uncertainty. `apb_pprot` and `apb_paddr[1:0]` are not read.

Partition budgets
~~~~~~~~~~~~~~~~~

One SDC and budget serve all eight partition copies. Each partition budget counts from the mean arrival at the partition's own registers, which the top's clock tree balances to the spine's mean with balance buffers at the root (four in run 66's build). On that build the partitions' registers are 12.5 ps later on average than the spine's at SS and 13.7 ps at FF, so insertion delay cancels at both levels and only the skew of the port registers remains. The lane budgets derive from the top's as follows, and the other groups are registered at both ends of a spine wire:

- Lane inputs: the top gives the PHY 380 ps to its pin. The partition's late budget of 480 ps leaves the top 100 ps for the driving cell, the port buffer and the wire across the edge strip. Its early budget is -12 ps, because a lane input reaches the west partitions' pins before their mean arrival.
- Lane outputs: the top gives the PHY 380 ps from its pin, and the partition's 460 ps leaves 80 ps for the wire and port buffer from the partition pin to the die edge.
- Fabric, register bus and time bus: the partition's pins face the row stations in the spine, and each side gets about half the cycle (470 ps late). The early figures of the fabric outputs (-40 ps) and register bus outputs (-15 ps) allow for the stations being clocked later than the partition's mean.
- Scan: 660 ps in and 530 ps out, because the top's lockup latches pass scan data on the falling edge.

The document Port budgets holds each group's budget against the worst flat figure over the eight copies, taken on the ECO top (`make budget-table-capture`, run 65). Every group is within its budget. The lane inputs come closest, at 459.6 ps late against 480 ps and -11.7 ps early against -12 ps. The fabric outputs reach -29.5 ps early against -40 ps.

Scan
----

The block has 17 scan chains, all on the south edge. Chains 0 to 15 are on `core_clk`. Chain k of 0 to 7 threads spine flops and chain k of `u_partition_w3`, `w2`, `w1` and `w0` in that order, and chain k of 8 to 15 threads chain k - 8 of `e3` to `e0`. The 36 capture registers of release 1.1 are on chain 3. Chain 16 holds the 93 `apb_clk` flops of the spine and crosses no partition. A lockup latch (`DLLx1_ASAP7_75t_L`, open while `core_clk` is low) stands at every entry into and exit from a partition, eight on each core chain and 128 in all. Lockup latches take no shift cycle. No chain ends on the first stage of a synchronizer.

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
   * - 3
     - `core_clk`
     - 372
     - 2,280
     - 2,652
     - true
   * - 4 to 6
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

The lengths and polarities are those of the ECO top (run 66's build), as `reports/scan_chains.txt` in its build folder (`build/time_capture/top`) gives them with every flop's position and polarity. The partition's own chains hold 571 flops (chains 0 and 1) or 570. In all, 42,013 flops are on chains, which is every flop of both levels. `make scan-shift-capture` loaded, captured once and unloaded every chain in a simulation of the routed netlists of the ECO top and the partition, and all 17 chains passed with the lengths and polarities above (run 65).

Shift procedure:

1. Hold `test_mode` at 1 for the whole test. The reset inputs then act directly, without their synchronizers and without the core reset's stretch.
2. Run both clocks at 10 ns. Their phase against each other is free, because no chain crosses between them.
3. With `scan_en` at 1, drive each `scan_in` bit within 4 ns after the clock edge and sample each `scan_out` at least 4 ns before the next edge, both counted from the mean clock arrival as in func (shift mode, 40% of the period). Load takes 2,652 cycles, the length of chain 3, the longest.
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

Every register of the block is reset synchronously, because the kit's scan flops have no reset pin. Both clocks must therefore run while their reset is asserted, and the outputs are undefined from power-up until a reset has been clocked in. The four-state check on the RTL of release 1.1 (`make capture-xcheck`, run 65) shows `fabric_valid`, `fabric_start`, `fabric_filler`, `lane_slip`, `lane_phy_enable`, `apb_pready` and `apb_pslverr` known for 1,000 core cycles after the resets, with every data input unknown.

The chip's sequence:

1. Assert both resets with both clocks running, for at least three cycles of each clock. They need not be released in any order.
2. After `core_rst_n` rises, APB accesses end with `apb_pslverr` until the APB domain sees the core reset end, about 66 core cycles and two or three APB cycles later. The testbench finds the first error-free access starting within 70 core cycles and six APB cycles (`+test=core_reset`).
3. Program the block. `PHY_ENABLE` is 0 after every core reset, so `lane_phy_enable` must be written again. `LANE_CONTROL` comes out of reset with every lane enabled, a fill target of one entry and a slip wait of 32 blocks.
4. Deliver `frame_sync` (or set `free_run`). The time base starts on the first `frame_sync` after the core reset has ended, and one during the reset is ignored. Each lane starts sending at the first start block after it is locked, aligned and the time base has started.

A core reset alone leaves the APB domain running, and an APB reset alone leaves lane traffic running. The outcome of an access that meets either reset is given in the document kearsarge-ccb interface (Where requests meet). In test mode the resets follow their pins directly, and register access is not supported.

Partition sign-off
------------------

Release 1.1 keeps the partition of release 1.0.1. Its whole sign-off run gives SIGNOFF PASS with `--release` and 29 checks passed (run 57).

.. list-table::
   :header-rows: 1

   * - figure
     - run 57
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

Sign-off status
---------------

Release 1.1 is the ECO top of the time capture change and the unchanged partition of release 1.0.1. `signoff run signoff/kearsarge_ccb_capture.toml --record` on the ECO top gave SIGNOFF PASS with 31 checks passed (run 66). They are lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals and faults. The antenna and rebuilt checks do not apply, and neither does record in a run with `--record`, which writes the run's 18 figures to `runs/signoff.csv` instead of comparing them. The goals check counts 143 cells added, none removed or moved and 432 nets rerouted, against at most 180, 0, 0 and 500. The levels check finds the partition's sign-off passed. The project's own scripts passed on the same build in run 65: flat timing in both modes at both corners, the port budget table, scan shift on the ECO top, the SLVT share, and the four-state check and the bench's long run `+test=radio_frame` on the RTL of release 1.1. The partition's scan shift and SLVT share passed in run 57. Release 1.1 is commit `f63ce3a`. One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout rebuilt both levels of release 1.0.1, found the rebuilt top's routed database equal to release 1.0.1's, applied the ECO and gave SIGNOFF PASS with `--release` at the partition (29 checks) and at the ECO top (32 checks, record included), with every own script passing (run 67). The ECO top's databases and netlist of run 67 have the checksums of run 66's build, and its parasitics differ only in their date line, so the figures above stand for the release.

The figures that matter most at the chip level are these:

- The ECO top's sign-off slack is +14.0 ps for setup at SS and +2.1 ps for hold at FF (run 66). The ECO's final stage gives +41.4 ps of setup on the flow's own extraction (run 65).
- In run 65 the flat timing run on the ECO top gives +24.1 ps of setup (func, SS) and +2.1 ps of hold (FF, both modes).
- The testbench measures a latency of 11 cycles, equal on all 32 lanes, and 0.346955 blocks per cycle on each lane (run 66).

Note the limits of some checks. The drc check ran its deck on 236 of the die's 1,178 windows (run 66). The kit has no LVS deck, so the lvs check traces the stream's metal and vias to the cells' pins, extracts no device and does not look inside the partitions. Timing figures on paths through an SRAM rest on the macro's typical-only model, derated by 10%, and are estimates.
