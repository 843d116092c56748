kearsarge-ccb specification
===========================

kearsarge-ccb is the receive clock-compensation bridge of a fronthaul switch chip. It takes 32 CPRI option 10 lanes (24.33024 Gbit/s, 64b/66b) from adjacent PHYs, finds block lock and hyperframe alignment on each lane, re-times every lane onto the local block pace through an elastic buffer, and hands all lanes to the switch fabric on one pipelined bus. The process is ASAP7 and the core clock `core_clk` runs at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. Register access is over APB4 on `apb_clk` (100 MHz, asynchronous to the core).

The ports and registers are specified in `interface.rst`. This document covers the function, the timing of every stage that the testbench observes, clocks, resets and test, and the physical plan.

Structure
---------

The bridge is built as eight copies of one hardened partition around a spine.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - content
   * - top
     - `kearsarge_ccb`
     - 1
     - spine logic (flat) and eight partitions
   * - partition
     - `ccb_partition`
     - 8
     - `LANES` lanes (4), register slice, port registers

The west column holds `u_partition_w0` to `u_partition_w3` (orientation R0, lanes 0 to 15) and the east column `u_partition_e0` to `u_partition_e3` (orientation MY, lanes 16 to 31). Row 0 is the north row. Partition `wN` carries lanes 4N to 4N+3 and `eN` lanes 16+4N to 19+4N. `LANES` is the default of the partition's parameter, taken from `ccb_pkg::LANES_PER_PARTITION`. The top never overrides it, and its lane count is eight times that value.

Each lane (`ccb_lane`) holds five units in data-flow order:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - front end
     - `ccb_block_lock`
     - sync-header check, block lock, slip requests, descrambler
   * - aligner
     - `ccb_frame_align`
     - hyperframe start search, frame counters, misalignment
   * - elastic buffer
     - `ccb_elastic_buffer`
     - 128 x 64 payload SRAM, flag array, write and read pointers
   * - compensator
     - `ccb_rate_comp`
     - read decision on each pace tick, filler insert and delete, fill steering
   * - delay monitor
     - `ccb_delay_monitor`
     - entry and exit timestamps of hyperframe starts

The spine holds `ccb_apb_slave` (on `apb_clk`), `ccb_reg_cdc` (request and acknowledge handshake into the core domain), `ccb_reg_bus` (pipelined register bus to the rows and the spine's own registers), `ccb_time_base` (time counter, pace tick and time capture), `ccb_fabric_bus` (row tap stations and the north output station), `ccb_phy_control` (PHY enable and ready registers) and `ccb_reset_control`. Kit cells and macros stand behind wrappers: `ccb_sram_128x64`, `ccb_clock_gate` and `ccb_sync`.

Lane format
-----------

A lane delivers one 66-bit block per `lane_rx_valid` cycle. Bit 0 of the block is the first bit on the line. Bits [1:0] are the sync header and bits [65:2] the scrambled payload, payload bit i being block bit i+2.

.. list-table::
   :header-rows: 1

   * - block[1:0]
     - line order
     - meaning
   * - 2'b10
     - 0 then 1
     - data block (IQ and control words of the basic frame)
   * - 2'b01
     - 1 then 0
     - control block
   * - 2'b00, 2'b11
     -
     - invalid header

The payload is scrambled with the self-synchronizing scrambler x^58 + x^39 + 1 of IEEE 802.3 clause 49. With x(n) the scrambled payload bits in line order across consecutive valid blocks, the descrambled bit is y(n) = x(n) xor x(n-39) xor x(n-58). The descrambler state is the last 58 scrambled bits received, and it advances on every valid block, locked or not.

After descrambling, payload bits [7:0] of a control block are its block type:

.. list-table::
   :header-rows: 1

   * - type
     - block
   * - 8'h78
     - start block, the first block of a hyperframe
   * - 8'h1E
     - filler block, carries no IQ data
   * - any other
     - other control block, passed through

A hyperframe is 256 basic frames of 96 blocks, so a start block is followed by the next one exactly 24,576 blocks later. Every block counts in this structure, fillers included. A 10 ms radio frame holds 150 hyperframes, which is 3,686,400 blocks.

The far end must send at least one filler block in every 4,096 blocks. That is 244 ppm of the stream, more than twice the worst rate offset of 100 ppm, so the compensator can always find a filler to delete in time. A lane that goes 4,096 consecutive aligned blocks without a filler is flagged (`filler_sparse`), and any overflow it then causes is counted. The count starts again at each filler and when the lane aligns from hunt, not at a realignment. Without a filler the flag is set again after every further 4,096 aligned blocks, so a cleared flag comes back 4,096 blocks later.

Valid blocks arrive at the far end's rate, within 100 ppm of 368.64 Mblock/s, which is 0.346955 blocks per core cycle. Two valid cycles never follow each other directly (the PHY's gearbox spaces blocks two or three cycles apart). The latency bound below holds only for such a pattern.

Front end
---------

`ccb_block_lock` tests the sync header of every valid block and runs the lock state machine of IEEE 802.3 clause 49 (figure 49-14), with 64 headers per test window:

- While unlocked, 64 valid headers in a row set `block_lock`. An invalid header requests a slip and restarts the count.
- While locked, 16 invalid headers within a window of 64 clear `block_lock` and request a slip. A window that ends with fewer starts a new window. The first window starts with the header after the block that completed the lock.
- A slip request is a one-cycle pulse on `lane_slip`. The PHY then moves its block boundary by one bit within `slip_wait` blocks. For `slip_wait` valid blocks after the request the front end tests no header and issues no further slip, so it never slips past the right position while an earlier slip is still pending. `slip_wait` is a lane register (default 32 blocks). It must be at least the PHY's slip latency in blocks.

Every valid block is descrambled. A block goes to the aligner, with its header and the descrambled payload, when `block_lock` was set before its header was tested. So the block that completes the 64 valid headers is not passed, while the block whose header is the 16th invalid one in a window still is. A block with an invalid header that passes this way is treated as a data block.

Aligner
-------

`ccb_frame_align` is in one of two states, hunt and aligned. It keeps three counters: block in basic frame (0 to 95), basic frame (0 to 255) and hyperframe (0 to 149).

- In hunt, a start block aligns the lane. The counters are set to zero at that block, so the start block itself leaves the aligner as position 0 of hyperframe 0.
- While aligned, the counters advance on every valid block. At each wrap to position 0 of a basic frame 0 the block must be a start block. If it is not, the lane returns to hunt and counts a misalignment. A start block anywhere else realigns the lane at once to that block, and counts a misalignment too.
- Loss of block lock returns the lane to hunt without counting a misalignment, also when the block that loses it stands at a wrap and is not a start block.

Only aligned blocks go on, each with three flags: control, start (a start block) and filler (a filler block).

Elastic buffer and compensator
------------------------------

Each lane buffers up to 128 blocks, about 350 ns at line rate. The payload is held in one 128 x 64 SRAM with both ports on `core_clk`. The flags (control, start, filler) of each entry are held in a 128 x 3 flop array, so the compensator can see the head's flags without a read. Write and read pointers are 8 bits wide, with a wrap bit above the 7-bit address. The fill is f = write pointer - read pointer, 0 to 128.

Run state
~~~~~~~~~

A lane runs only when all of these hold: its `enable` bit is set, it is aligned, and it has seen `time_tick` in an earlier cycle since the last core reset (the time base has started). A lane that does not run writes nothing, keeps its buffer empty (the read pointer follows the write pointer) and sends nothing. It starts at the next start block for which all the conditions hold, and that start block is the first entry written. The lane runs from the cycle after that write is issued, so a tick in the cycle that issues it sends nothing. This keeps the buffer empty while the lane waits for the first `frame_sync`, so reading never begins with a full buffer. When a condition drops, the lane stops at once and flushes its buffer: a block valid at the port in cycle c that costs the lane its lock or its alignment stops it from cycle c+3, so its last decision falls in cycle c+2.

A write that finds the buffer full (f = 128) is an overflow. The block is dropped, the overflow is counted, and the lane stops and flushes as above, so it restarts clean at the next start block, like a lane after any other stop.

Read decision
~~~~~~~~~~~~~

All lanes read on the same pace tick. On every tick a running lane sends exactly one block to the fabric, chosen from its fill f and target T (the `fill_target` register, where 0 counts as 1) in this order:

1. f = 0: insert a filler. No entry was written at least one cycle before, so nothing is read.
2. The head entry is a filler, f >= 2 and f > T: delete the head and send the next entry. The read pointer advances by 2.
3. f <= T - 2: insert a filler and leave the head in place.
4. Otherwise send the head. The read pointer advances by 1.

Only fillers that arrived on the lane are deleted, one per tick at most, so IQ data is never dropped. Inserts may fall anywhere in the stream, because they drop nothing. An inserted filler carries a control header and the payload 64'h1E (type 8'h1E and zeros), and like an incoming filler it is sent with `fabric_filler` set. The read pointer never passes the write pointer.

Hysteresis
~~~~~~~~~~

The band T-1 to T takes no action. Its width of two entries is derived from two effects:

- Between two incoming fillers (at most 4,096 blocks) a lane at 100 ppm slides by 4,096 x 2.88 x 1e-4 = 1.18 cycles, which is 0.41 of a block.
- The fill seen at a tick moves by one entry with the phase of the writes against the ticks, because a write may or may not fall between two ticks.

A fast lane therefore deletes at most one filler per filler that it receives and settles at T to T+1. A slow lane settles at T-1 to T, and at a target of 1 it runs empty now and then and inserts. The reference model (`model/fill_study.py`) runs this rule at a target of 1 over 600,000 cycles and eight phases of the valid pattern. At -100, 0 and +100 ppm the fill seen at a tick never exceeded 2, and the worst latency was 12, 12 and 13 cycles.

At a target of 1 a tick can fall in the cycle that issues a write. It finds f = 0 and inserts, and the block written then is read one tick later than it would otherwise be. From then on the fill seen at a tick is 1 or 2, every block waits one tick longer, and this lasts until the next incoming filler reaches the head and is deleted. Whether and how often this happens depends on the phase of the valid pattern against the ticks, so at nominal rate a lane may insert and delete about once per incoming filler. Nothing is lost, but the filler counters are not a clean measure of the rate offset at target 1.

Fill loop
~~~~~~~~~

The decision closes in one cycle: the write pointer register, the fill subtraction, the comparisons with T and T-2, the choice of advance 0, 1 or 2, the read pointer update and the SRAM read address. The three candidate read addresses (head, head + 1) and the next read pointers are formed in parallel from the registered pointers, so the decision only selects among them. The loop's flops are placed against their SRAM's pins, and the SRAM's setup is derated by 10% because its timing view is typical only.

Delay monitor
-------------

`ccb_delay_monitor` timestamps each start block against `time_count` as the lane sees it:

- entry time: `time_count` in the cycle in which the start block's SRAM write is issued (the write happens at the end of that cycle);
- exit time: `time_count` in the cycle in which the read decision sends that entry;
- delay: exit time - entry time, in cycles;
- fill at exit: f in that decision cycle.

One hyperframe is far longer than the buffer, so only one start block is in the buffer at a time. The four readings change together, one cycle after the exit, and a 7-bit reading count advances with them. A reading is marked if `time_count` jumps (does not step by one) in any cycle after the entry cycle up to and including the exit cycle, which happens when the time base realigns to an off-boundary `frame_sync`. Readings whose entry was written before the lane last started are discarded with the flush.

Time base and pace
------------------

`ccb_time_base` keeps `time_count` (32 bits), the frame position p, the local frame number and the pace accumulator. The block rate of 368.64 Mblock/s against 1062.5 MHz is exactly 18,432 blocks in 53,125 cycles, so the pace tick is made by an accumulator of modulus 53,125 that adds 18,432 per cycle. In the cycle at frame position p the time base sends `time_tick` = 1 when (p x 18,432) mod 53,125 < 18,432, and the previous cycle had no tick. The second condition matters only at a realignment, or at the frame wrap when `frame_length` is not a multiple of 53,125. A frame of 10,625,000 cycles (the reset value of `frame_length`) then holds exactly 3,686,400 ticks, and consecutive ticks are two or three cycles apart.

Start and alignment
~~~~~~~~~~~~~~~~~~~

After a core reset the time base holds `time_count` at 0 and sends no tick until it starts. It starts at the first `frame_sync`, or, when the `free_run` control bit is set, in the cycle after the write that sets it lands, with `time_count` 0 and a tick. A `free_run` start samples no frame number. The local frame number keeps its reset value, so the first frame after such a start is frame 0, whatever the `frame_number` port holds. Let s be the cycle in which `frame_sync` is 1 at the port. The port is registered, the registered `frame_sync` is judged in cycle s+1 with the control values of that cycle, and the alignment sets `time_count` to 0, p to 0 and the accumulator to 0 in cycle s+2, with a tick in that cycle. The local frame number takes the value of `frame_number` sampled with `frame_sync`. From then on `time_count` counts every cycle and wraps at 2^32. p counts to `frame_length` - 1 and wraps to 0, where the local frame number advances (modulo 4,096) and the accumulator restarts at 0. The restart changes nothing when `frame_length` is a multiple of 53,125.

A later `frame_sync` is on the boundary when p wraps to 0 in cycle s+2, which is exactly a multiple of `frame_length` cycles after the `frame_sync` that last aligned the time base. It changes nothing. After a `free_run` start, the same rule applies to the grid that the start set up. When `frame_length` is written below the current position, p wraps to 0 in the next cycle. A `frame_sync` off the boundary is counted in `sync_errors`, sets the sticky `sync_error` bit, and realigns the time base exactly as the first one did, including the new frame number. The tick that the new grid would put in the cycle right after a tick is dropped, so two ticks are never adjacent and no lane reads twice in two cycles. Delay readings across the realignment are marked by the lanes.

Distribution
~~~~~~~~~~~~

`time_count`, `time_tick`, the register bus and the core reset reach every partition through the same number of register stations: a south station at the time base and a row station for each row, then the partition's port register. Every lane therefore sees `time_count` = 0 in cycle s+5 after an alignment, and every partition sees the same time value in the same cycle.

Time capture
~~~~~~~~~~~~

`CAPTURE_FRAME` and `CAPTURE_POSITION` (interface.rst, Spine registers) place a `time_count` value against the radio frame. A read of `TIME_COUNT` loads the local frame number and the frame position of the cycle whose `time_count` it returns, so the three values always belong to one cycle. No other access loads them.

`ccb_time_base` holds the 12 + 24 capture flops beside the time counter. Their load enable is the decode of a read of word 8'h45, the same decode that puts `time_count` into the registered read multiplexer, so the load and the returned count take the same cycle. The core reset clears them, like the time base's control registers, and an APB reset leaves them. Words 8'h46 and 8'h47 of the read multiplexer return them, and `ccb_apb_slave` maps them at 16'h0118 and 16'h011C.

A `TIME_COUNT` read before the start loads 0, because the frame number and the position are both 0 until the start. At the ports this is the same as no load. The registers already hold 0 at that point, because a nonzero capture needs a started time base and the time base stops only at a core reset, which clears the registers as well. The interface therefore states only that both registers read 0 until the first capture after the start, and the testbench checks that.

In the cycle of the start's first tick (s+2 for a `frame_sync`), `time_count` and the position are 0 and the frame number is already the start's (the sampled `frame_number`, or 0 after a `free_run` start). The cycle before it also has `time_count` and position 0, with frame number 0, so a capture that returns a count of 0 can hold either frame number.

Latency
-------

Latency counts from a block's valid cycle at `lane_rx_*` to its cycle at `fabric_*`. A block sits in the buffer for R cycles, from its write edge to its read edge. At minimum fill (target 1) with no other entry ahead, it is read on the first tick at least one cycle after its write, so R is 1, 2 or 3 by the phase of its write against the tick gaps. After an insert at a tick that met a write (see Hysteresis) one entry more lies ahead until the next incoming filler is deleted, and R grows by one tick gap.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - cycles
   * - input port register
     - partition
     - 1
   * - block lock and descrambler
     - partition
     - 1
   * - aligner
     - partition
     - 1
   * - SRAM write
     - partition
     - 1
   * - residence R (read edge included)
     - partition
     - 1 to 3
   * - read data register, filler substituted ahead of it
     - partition
     - 1
   * - partition output register
     - partition
     - 1
   * - row tap station
     - spine
     - 1
   * - north output station
     - spine
     - 1

The fixed stages F add up to 8, so the latency at minimum fill is 9 to 11 cycles with an empty buffer, and up to 12 at nominal rate and 13 at +100 ppm with the extra entry. That is inside the bound of 15 with two cycles to spare. A block valid at the port in cycle c is written at the end of cycle c+3. When the read decision that sends it falls in cycle t (at least c+4), it leaves the fabric port in cycle t+5.

Every lane passes through the same stations whatever its row, so lanes driven in the same phase against the tick show the same latency. The figure `latency_cycles` is the worst latency of any block on any lane at nominal rate and target 1, with all lanes driven in the same phase, and `latency_spread_cycles` is the worst lane's worst latency minus the best lane's worst latency in that run. At +100 and -100 ppm the worst block of every lane must also stay within 15 cycles (13 and 12 in the model).

Throughput
----------

A running lane sends one block on every tick, 18,432 blocks in every 53,125 cycles, which is 0.346955 blocks per cycle per lane and 778.6 Gbit/s over 32 lanes. The figure `lane_blocks_per_cycle` is the number of `fabric_valid` cycles of the slowest lane over a whole number of pace periods of 53,125 cycles, divided by their length.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - source
   * - `core_clk`
     - 941 ps
     - 10 ns
     - south edge, spine centre
   * - `apb_clk`
     - 10 ns
     - 10 ns
     - south edge

The clocks are asynchronous in every mode. Uncertainty is 30 ps for setup and 8 ps for hold. Derates are 5% on cells and nets, and 10% on the SRAMs. Setup is closed at SS, 0.63 V, 100 C and hold at FF.

Resets
~~~~~~

`core_rst_n` and `apb_rst_n` are asynchronous, active low, and must stay low for at least three cycles of their clock. Each goes through its own `ccb_sync`, and the logic behind it uses synchronous reset, because ASAP7 scan flops have no reset pin.

- Core reset. `ccb_reset_control` stretches the synchronized core reset to at least 64 core cycles (60 ns, six APB periods) after `core_rst_n` rises, whatever the input pulse width, so the APB domain always sees it. The stretched reset reaches the spine's units and, as the synchronous `core_reset` port, every partition through equal stations. A core reset alone leaves the APB domain running. The core reset state is synchronized into `apb_clk`. While it is set, an APB access completes at once with `apb_pslverr` and zero read data and raises no request, and an access already waiting when it sets also completes with `apb_pslverr`. The core half of the handshake keeps its acknowledge and held read data through the reset (the held data has no reset), and after its reset it ignores the request until it has seen it low, so no stale request is executed. A write that ends with `apb_pslverr` this way is undone by the reset if it had landed.
- APB reset. An APB reset alone leaves lane traffic running. The APB half drops its request, and the core half finishes any transaction in progress and then returns to idle when it sees the request low.
- No port accepts a transfer while the logic behind it is in reset: lane blocks are dropped during a core reset, and `apb_pready` stays low while the APB domain is in reset.
- In test mode the resets follow their ports directly and the core reset is not stretched. This serves scan and its capture cycles. The APB rules above for a core reset hold with `test_mode` low, and register access in test mode is not supported.

Crossings
~~~~~~~~~

The only crossings are the register handshake (request, acknowledge, and held address, write data and read data qualified by the synchronized request and acknowledge), the core reset state into `apb_clk`, and the two reset inputs. Each is bounded by `set_max_delay -ignore_clock_latency` of at most one core period and `set_false_path -hold`.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

In `shift` mode `scan_en` and `test_mode` are 1 by case analysis and both clocks run at 100 MHz. `test_mode` bypasses the reset synchronizers, so the internal resets follow the reset ports directly. Every flop is a scan flop. Clock gates are `ICGx*_ASAP7_75t_*` cells behind `ccb_clock_gate`, with their SE pin on `scan_en`, so they pass the clock in shift. Wide register groups that change only with a valid or a write enable are gated:

- the lane's input, front-end and aligner data registers, enabled by the stage's valid;
- the read data register and the partition output register, enabled by the tick decision;
- the data of the row tap stations and the north station, enabled by the lane's valid;
- the register slice's control fields and the delay monitor's readings, enabled by their write or update.

Chains are per clock domain and never end on a synchronizer's first stage. The partition has 8 chains. The top has 17 chains on the south edge: chains 0 to 15 on `core_clk`, each threading spine flops and four partition chains with a lockup latch wherever it crosses a partition boundary, and chain 16 for the `apb_clk` flops. `core_clk`, `scan_en` and `test_mode` enter the partition without a port register, buffered straight to the clock tree and to the SE pins, so that shift starts and stops on the same edge in both levels and case analysis reaches the cells.

Floorplan
---------

The die is a west column of four partitions, the spine, and the east column, which is the west column mirrored (MY) about the spine. The first estimate is:

- partition about 97 x 97 um at 53% starting utilization (cells about 3,900 um2 and SRAMs 1,124 um2), on the placement and track grids so that the MY copy lands on track;
- channels of 5 um between rows, for top routing and power only;
- partitions 5 um inside the west and east die edges, leaving a strip for the top's lane port buffers;
- spine about 120 um wide over the full height, set by the 2,208 fabric pins on its north edge (M3, M5 and M7, two tracks or more apart);
- die about 324 x 413 um.

The partition came out smaller than that estimate at trial synthesis, so the outlines were set from the measured areas, and they are fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
     - measured use
   * - partition
     - 87.264
     - 86.400
     - 7,539.6
     - 52.8% at placement, 58.1% routed (cells and taps 3,725.5 um2 outside the SRAMs' 1,123.6 um2)
   * - die (top)
     - 304.992
     - 371.520
     - 113,310.6
     - eight partitions and a spine 120.096 um wide holding 24,135 cells (3,769 um2)

The partitions stand 5.184 um from the west, east and south die edges and from each other, and the spine runs from x = 92.448 to 212.544 um. The partition outline does not yet appear in the locked limits, which the specification's owners keep.

Inside the partition (R0 view) the four SRAMs form two facing pairs, one flush with the north edge (lanes 0 and 1) and one flush with the south edge (lanes 2 and 3). In each pair the left SRAM is MY and the right one R0, so their pins, all on the left edge in M4, face each other across a gap of about 18 um. The fill loops, pointers, flag arrays and SRAM port registers of the pair's two lanes sit in that gap. Front ends and aligners lie west of the pairs near the lane pins, and read data registers, compensators, delay monitors and output registers lie east of them near the spine edge, with the band between the pairs carrying the flow from west to east. M1 to M4 are blocked over the SRAMs and M5 is vertical, so this arrangement needs no signal to cross a macro. The router may still pass over an SRAM on M5 and M6 where those layers are free: in the first routed partition (run 07) 504 nets cross the SRAMs on M6 and 52 on M5 (`scripts/sram_crossings.py`), with M6 at 34% use and no overflow.

Lane ports are on the partition's outer (west) edge. Fabric data, the register bus, the time bus, clock, reset and scan are on its spine (east) edge, with the clock pin at mid-height. At the top the fabric bus leaves on the north edge, lanes 0 to 15 enter on the west edge and lanes 16 to 31 on the east edge, and APB, frame timing, clocks, resets and scan enter on the south edge. In the spine each row has a tap station against both partitions' spine edges, the north station and fabric pins occupy the north end, and the APB slave, time base and reset control sit at the south end.

Layers and power
----------------

Partitions route on M1 to M6, with signal pins on M4. A third of the M6 tracks over each partition is kept free by routing blockages in horizontal bands, shown free in the abstract, and the top routes the `lane_phy_*` nets there between the spine and the PHYs. The top routes up to M7.

Power uses M1 and M2 rails and M5 and M6 straps in partitions and spine, with the partition's supply pins on M6. M8 and M9 straps cover the die and join M6 by stacked vias at every crossing of straps of the same net, and M7 carries only via landings. Static IR drop is shared as 0.5% in the partition and 2.5% at the top, 3% in all per rail. The partition is fed over its whole M6 pins (about 0.2% expected), while the top carries the current from the bumps, each rail's bumps 50 um apart, given to the analysis as points along the M9 straps under each 16 um pad. The M9 pitch is tightened over the SRAM pairs. Each SRAM is assumed to draw 1.8 mW. In the partition the rows stop at each SRAM's halo, and the core straps over the macros are cut, so one more M5 pair stands one site inside each such row end; without it the rails between a halo and the next pair were fed from one side, and clock buffers there set the partition's drop (0.62% on the routed database of run 27, 0.28% with the added pairs in run 28).

Clock tree
----------

The top's tree is a trunk up the spine's centre with a branch at each row to the two partitions' clock pins and the tap station. A partition's clock pin is driven early by about the partition's own register latency, and the balance chain at the root sets the spine's registers against the partitions' within the window derived below (Clock balance). SRAM clock pins are taken off the macro tree and hung on the register tree. Port budgets count from the mean clock arrival at each level's registers, so insertion delay cancels, and what remains is the skew of the port registers to that mean, which the clock plan keeps within 30 ps.

Clock balance
-------------

The spine tree and the partition trunk both start at the `core_clk` pin, and a chain of balance buffers at the root delays the earlier of the two. The chain sets the offset, which is the mean clock arrival at the spine's registers less the mean arrival at the partitions' registers, at SS and at FF. Its target is not zero but the offset that leaves the most budget margin in the tightest partition port group.

Partition register arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's registers are clocked at the arrival at its `core_clk` pin plus their mean latency from that pin. The latency is the mean over the partition's 4,566 register clock pins (4,562 flops and four SRAMs), each midway between early and late, as the port budgets count it. It depends on the slew at the pin, so `flow/top/partition_latency.tcl` tabulates it from the partition's own netlist and extraction, one corner per session, with the pin driven at 10 to 120 ps in 5 ps steps (`partition_latency.txt`). Every top stage interpolates the table at the slew that the top gives each pin. The tree stage, the early input swaps of the ECO stage, the balance ECO and the stage reports all count a partition's registers this way. The middle of the Liberty clock tree path arcs (223.3 ps at SS, 137.5 ps at FF) is not used, because it is not the register mean.

On release 1.0.1's partition views the table gives 212.7 ps at SS for a slew of 35.4 ps and 129.9 ps at FF for 27.7 ps, the figures that the integration notes give (Insertion delay and skew). In that range the latency rises by 0.21 ps per ps of slew at SS and by 0.11 to 0.13 ps per ps at FF.

Window
~~~~~~

Every partition port is driven or captured by a spine register or by a top port. The flat timing counts each top port delay from the reference register that the top's own timing takes at the same corner, which is the spine register nearest the spine's mean arrival (for `core_clk` on release 1.1, `u_fabric_bus.g_station_north[3].station_block[30]` at SS and `u_time_base.frame_last[0]` at FF). Moving the spine's registers by Δ against the partitions therefore moves every figure of the budget table (Port budgets) by Δ. An input arrives Δ later, so it gains Δ of early margin and loses Δ of late margin, and an output loses Δ of early margin and gains Δ of late margin. Early figures are taken at FF and late figures at SS.

All nine groups move by the full offset. On release 1.1 the worst setup path at SS and the worst hold path at FF of each group have their outer end at a spine register or a lane port:

- `core_reset` and `time_*` inputs at the row stations (`row_reset`, `row_time_count`)
- `reg_*` at the register bus (`reg_addr`, `reg_wdata`, `u_reg_bus.g_row[N]`)
- `fabric_*` outputs at the tap stations
- `scan_in*` and `scan_out*` at the lockup latches, which hang on the spine's tree behind the balance chain
- `lane_*` at the `lane_rx_*` and `lane_slip` ports

The table gives each group's margin on release 1.1's ECO top (run 67's final netlist and extraction, with release 1.0.1's partition views) as the flat timing counts it with the spine's reference register, where the offset is -12.5 ps at SS and -13.7 ps at FF, and the offset at which the group keeps 6 ps. For an input the bounds are offset(SS) <= -12.5 + late margin - 6 and offset(FF) >= -13.7 - early margin + 6. For an output they are offset(SS) >= -12.5 - late margin + 6 and offset(FF) <= -13.7 + early margin - 6.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - late margin at SS (ps)
     - early margin at FF (ps)
     - offset bound at SS (ps)
     - offset bound at FF (ps)
   * - `core_reset`
     - input
     - 85.3
     - 21.5
     - at most 66.8
     - at least -29.2
   * - `lane_*`
     - input
     - 30.4
     - -10.0
     - at most 11.9
     - at least 2.3
   * - `reg_*`
     - input
     - 109.2
     - 8.0
     - at most 90.7
     - at least -15.7
   * - `scan_in*`
     - input
     - 56.6
     - 441.3
     - at most 38.1
     - at least -449.0
   * - `time_*`
     - input
     - 118.3
     - 4.7
     - at most 99.8
     - at least -12.4
   * - `fabric_*`
     - output
     - 236.1
     - 10.5
     - at least -242.6
     - at most -9.2
   * - `lane_*`
     - output
     - 61.7
     - 47.6
     - at least -68.2
     - at most 27.9
   * - `reg_*`
     - output
     - 57.8
     - 29.8
     - at least -64.3
     - at most 10.1
   * - `scan_out*`
     - output
     - 41.0
     - 44.0
     - at least -47.5
     - at most 24.3

Only the `lane_*` groups differ from run 67's table, because only they are launched or captured at top ports. That table counted the top's port delays from a partition register, the one nearest the mean over every register of the flat netlist. The spine's reference register is clocked 10.4 ps earlier at FF (early arrival 293.7 against 304.1 ps) and 10.0 ps earlier at SS (late arrival 546.4 against 556.4 ps). The `lane_*` inputs therefore lose 10.3 ps of early margin, from 0.3 to -10.0 ps, and are 10.0 ps below their minimum of -12 ps. The `lane_*` outputs gain as much at FF. At SS the `lane_*` inputs gain 10.0 ps of late margin and the outputs lose as much.

At FF the tightest pair is the `lane_*` inputs, with -10.0 + Δ ps of early margin, against the `fabric_*` outputs, with 10.5 - Δ ps, where Δ is the spine's move. Their sum of 0.5 ps does not depend on the offset. The lane inputs need an offset of at least 2.3 ps and the fabric outputs one of at most -9.2 ps, so at FF no offset leaves 6 ps in both, nor the 4 ps that the release's budget table needs. The best offset at FF is -3.45 ps (Δ = 10.25 ps), which leaves 0.25 ps in each and 15.0 ps in the next group (`time_*` early). At SS the tightest pair is the `lane_*` inputs late against the `scan_out*` outputs late, which keep 35.7 ps each at an offset of -17.8 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - least offset (ps)
     - greatest offset (ps)
     - set by
   * - FF
     - 2.3
     - -9.2
     - `lane_*` inputs early, `fabric_*` outputs early (no window)
   * - SS
     - -47.5
     - 11.9
     - `scan_out*` late, `lane_*` inputs late

On release 1.1's figures the offset alone can't give every group 6 ps. The `lane_*` inputs and the `fabric_*` outputs need 11.5 ps more early margin at FF between them, from delay outside the partitions on the lane input paths (the port drivers of the early input swaps) or on the fabric output paths. The window at FF is derived again from the budget table once that delay is in. At the present offset the lane inputs keep 30.4 ps and the fabric outputs 236.1 ps of late margin at SS.

A trial on release 1.0.1's routed top (run 75) gave 2,144 lane pins 2,757 delay buffers by ECO and brought the `lane_*` inputs to 5.1 ps of early and 0.3 ps of late margin, every other group within. The flow now adds such delay (Port budget delays below), and the balance chain is still set by the groups that the offset can serve. At FF they are the `time_*` inputs early, which keep 6 ps down to an offset of -12.4 ps, and the `fabric_*` outputs early, up to -9.2 ps. At SS the `scan_out*` outputs late allow -47.5 ps, and the upper bound of +1.9 ps holds back 10 ps of the lane inputs' late margin for the delay that their early margin needs. The tree stage and the balance ECO work to this window (`flow/top/balance.tcl`):

.. list-table::
   :header-rows: 1

   * - corner
     - least offset (ps)
     - greatest offset (ps)
   * - FF
     - -12.4
     - -9.2
   * - SS
     - -47.5
     - 1.9

The window rests on release 1.1's port register skews. A rebuilt top places its spine afresh, so its own budget table is the check: all 9 groups within budget, each with at least 4 ps to spare.

Estimate and extraction
~~~~~~~~~~~~~~~~~~~~~~~

The tree stage sees its wires as a placement estimate (the platform's RC, clock wires at M5's). Release 1.1 kept release 1.0.1's clock tree and added 36 sinks to it. We measured the offset on the estimate in release 1.0.1's tree stage database (`4_2_cts.odb`) and on release 1.1's extracted top (`6_final.odb` with `6_final.spef`), with `flow/top/balance_measure.tcl` and the partition views of release 1.0.1. The correction is the extracted offset less the estimated one.

.. list-table::
   :header-rows: 1

   * - corner
     - estimate (ps)
     - extracted (ps)
     - correction (ps)
   * - SS
     - -11.0
     - -12.5
     - -1.5
   * - FF
     - -15.8
     - -13.7
     - +2.1

Both sides get about 45 ps earlier from the estimate to the extraction at SS (partition pins 355.1 to 310.3 ps, spine registers 558.9 to 510.5 ps) and about 27 ps earlier at FF, so the offset moves by only a few ps. Release 1.0.1's own extracted top gives -12.6 ps and -13.7 ps. The tree stage adds the correction to every offset that it measures, which puts the window at -14.5 to -11.3 ps at FF and -46.0 to +3.4 ps at SS in the estimate's own terms. On the rebuilt top of run 73 the extraction put the offset 7.2 ps (SS) and 5.3 ps (FF) earlier than the corrected estimate, so the correction taken on release 1.1 did not carry over to a new placement, and the balance ECO closed the difference.

Tree stage
~~~~~~~~~~

In a trial of the tree stage on release 1.0.1's scan database, which lacks the 36 capture registers of release 1.1, one `BUFx4_ASAP7_75t_L` moved the offset by 24 to 33 ps at SS and 14 to 18 ps at FF, five times the width of the window at FF, so the chain is never extended by extrapolation. The tree stage (`flow/top/cts.tcl`, with the search in `flow/top/balance.tcl`) works as follows:

- It measures the offset with no chain, then adds one `BUFx4_ASAP7_75t_L` at a time on the earlier side, legalizing and measuring each step at SS and FF.
- It stops at the first step inside the window.
- A step that crosses the window is trimmed. The last buffer of the longer chain takes each of the kit's buffers in turn (`BUFx2` to `BUFx24`, LVT and RVT), then the last buffer of the shorter chain, and then the buffer before the last in the best chain so far. The chain with the most to spare is kept, which outside the window is the better of the chains on either side of it.
- `4_2_cts_balance.rpt` lists every step with the spine and partition means, the corrected offset at both corners and its distance inside the window.

In the trial no trim of the fifth or the fourth buffer landed inside: with five buffers the offset at FF was -6.0 ps or later, and with four it was -10.7 ps or earlier. The trim of the third buffer did, and the stage kept `BUFx4`, `BUFx4`, `BUFx24` (LVT) and `BUFx4` (RVT) at +0.5 ps (SS) and -8.1 ps (FF) after correction, 0.9 ps inside the window, after 79 measured steps in 14 minutes at four threads.

On the rebuilt top of run 73 the stage kept three `BUFx4` (LVT) and one `BUFx4` (RVT), at -6.1 ps (SS) and -10.9 ps (FF) after correction, in 7 minutes at eight threads.

The nets from the `core_clk` and `apb_clk` pins to their root buffers, the chain's nets among them, take the trunk's double spacing rule (`partition_clock`) in the tree stage.

Balance ECO
~~~~~~~~~~~

Where the routed and extracted top lies outside the window, `flow/top/balance_eco.tcl` changes the balance chain at the root and nothing else. It adds, removes or resizes buffers with the same search, judging each step by the change of the placement estimate added to the extracted figures, legalizes the chain, reroutes with the top's ECO reroute, extracts and measures again. The order is balance ECO, extraction, then the timing ECO with the early input swaps, so that no hold fix is made against a clock that moves afterwards. Inside the window the routed database and its extraction pass on unchanged.

In a trial on release 1.0.1's routed top (`5_2_route.odb` with its extraction, -12.6 ps at SS and -13.7 ps at FF) the balance ECO resized the third and fourth buffers to `BUFx24` (LVT) and `BUFx4` (RVT) and rerouted 9 nets, with every other wire kept. Its extraction gave -1.6 ps at SS and -9.0 ps at FF against the -1.0 ps and -8.8 ps that the search predicted, 1.0 ps inside the window, in 15 minutes at four threads. On the rebuilt top of run 73 the routed extraction sat at -13.3 ps (SS) and -16.2 ps (FF). The ECO added a fifth buffer (`BUFx6f`, LVT), rerouted 10 nets and extracted -8.1 ps and -10.6 ps, 1.4 ps inside.


Port budget delays
~~~~~~~~~~~~~~~~~~

`flow/top/port_budgets.tcl` reads the partition's port budgets at the partition pins in a top session, as the budget table counts them: an input's arrival, or the output delay that an output's required time allows, less the partition's register mean at the pin's corner, early at FF and late at SS. The `lane_*` inputs are launched at `core_clk` ports, whose delays count from the reference register (Window above), which the SDC takes when it is read. Sign-off reads the parasitics first and one corner per session, and takes the register nearest that corner's mean. A flow session reads the SDC before its parasitics, so its register is chosen on arrivals without wires: on run 76's final extraction `row_time_count[56]`, 21.9 ps earlier at SS and 19.6 ps earlier at FF than sign-off's. Each lane figure is moved by the difference of the two registers' arrivals at its corner. The flow of run 76 (commit `c2ba633`) compared sign-off's register with the one that a second call of `at_mean_arrival` took with the parasitics in place, not with the one that the SDC had taken, so its lane figures were about 20 ps early: on the final extraction it gave -29.5 ps and 460.6 ps where the corrected measure gives -9.8 ps and 482.3 ps and the flat timing -11.1 ps and 489.2 ps. The flat timing counts at the cell inside the partition that faces the pin, so its late figures include the partition's wire from the pin, some 7 ps at SS on the latest lane pin. The measure was corrected after run 76 (`signoff_reference_shift`) and has not yet been used in a build.

Two steps use the figures:

- The global route stage, on the global route's estimate and after its own repair, puts delay buffers in front of each `lane_*` input (`BUFx2` in LVT) and behind each `fabric_*` output (`BUFx2` in RVT) that comes less than 6 ps above its minimum at FF, one buffer for every 13 ps (lane) or 15 ps (fabric) it lacks, as far as the late figure at SS keeps 3 ps (lane) or 6 ps (fabric) under the maximum after 30 or 40 ps per buffer. It also resizes weak buffers and inverters in front of `core_reset`, `time_*` and `reg_*` inputs that come within 6 ps of their maximum. In run 76 it resized three cells in front of `u_partition_e0/core_reset`, whose figure on the global route's estimate went from 483.0 to 488.1 ps in the same step: the path's delay lies in a long wire behind a `BUFx16f` that drives 11 loads, which resizing does not shorten. On the extraction the first timing ECO pass took it from 484.3 to 465.3 ps (which of its changes did so was not traced), and the flat timing of the result has it at 467.5 ps, within.
- Each timing ECO pass, on the extraction, adds delay behind the fabric outputs the same way, with 3 ps inside each bound. It leaves the lane inputs, whose buffers and reroute would outlast the stage, and does not resize.

The lane inputs are bound at both ends. Their window at a pin, from the earliest arrival at FF to the latest at SS, is the port's 380 ps of external delay spread, the top's own path at SS less at FF, and the derates on the reference register's clock path: 5% of about 520 ps at SS and 320 ps at FF, some 42 ps in all, against the budget's 492 ps. A `BUFx2` adds about twice as much at SS as at FF, so the delay that an early pin can take is short. In run 76 the uncorrected measure put every lane pin about 20 ps earlier than it was, and the global route stage gave 2,109 of the 2,144 lane pins one `BUFx2` in LVT (35 had no room). With the ECO's RVT swaps of their drivers, the flat timing of the result has the lane inputs at -11.1 ps at their earliest, within the minimum, and at 489.2 ps at their latest, 9.2 ps over the maximum: more delay than they needed.

Timing ECO
~~~~~~~~~~

The timing ECO (`flow/top/eco.tcl`) runs twice, on the balanced extraction (`5_3_eco`) and again on the first pass's extraction (`5_4_eco`), because the first pass repairs only what its own extraction shows and its reroute can move other paths under the margins (two hold endpoints of run 73 fell to -4.0 ps that way). Each pass swaps launching registers and data path cells of hold paths under 2 ps to RVT, swaps the drivers of partition inputs within 3 ps of their early bound to RVT where the late figure keeps 10 ps, repairs the nets that have a pin over 288 ps of slew at SS (90% of the 320 ps limit) with every other net held dont_touch, adds fabric output delay (Port budget delays), puts delay buffers at the func hold endpoints under 2 ps and the shift ones under 5 ps, legalizes only what changed and reroutes only the touched nets with every other wire held. In run 76 the first pass changed 438 cells and rerouted 944 nets, and the second 5 cells and 17 nets.

Budgets
-------

The partition's port budgets (R0 view) are below. Each is an input or output delay that counts from the mean clock arrival at the partition's registers, with a late (max) and an early (min) figure. The first column is the initial budget and the second the single rebudget, taken from the flat timing run with the partition routed and extracted (run 23) and the top at global route with estimated parasitics (run 21), because the top's detailed route had not finished.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - initial (min, max)
     - rebudget (min, max)
   * - lane
     - `lane_rx_block`, `lane_rx_valid` in
     - west
     - 0, 460 ps
     - -12, 480 ps
   * - lane
     - `lane_slip` out
     - west
     - 0, 460 ps
     - 0, 460 ps
   * - fabric
     - `fabric_block`, `fabric_valid`, `fabric_start`, `fabric_filler` out
     - east
     - 0, 470 ps
     - -40, 470 ps
   * - register bus
     - `reg_*` in
     - east
     - 0, 470 ps
     - 0, 470 ps
   * - register bus
     - `reg_rdata`, `reg_ready` out
     - east
     - 0, 470 ps
     - -15, 470 ps
   * - time bus
     - `time_count`, `time_tick` in
     - east
     - 0, 470 ps
     - 0, 470 ps
   * - control
     - `core_reset` in
     - east
     - 0, 470 ps
     - 0, 470 ps
   * - scan
     - `scan_in` in
     - east
     - 0, 470 ps
     - 0, 660 ps
   * - scan
     - `scan_out` out
     - east
     - 0, 470 ps
     - -50, 530 ps

The flat run found these groups outside the initial budgets, worst over the eight instances (`doc/budgets.rst` lists the latest run):

- `scan_in` arrived at 634.6 ps and `scan_out` needed 477.1 ps. The top's lockup latches pass scan data on the falling edge, half a period after the mean arrival, so a scan port can never meet a budget made for a registered data port. The partition's own scan paths take under 250 ps, so the new late figures still leave it 32 ps at the input and 120 ps at the output.
- The early figures of `fabric` (-31.3 ps), `scan_out` (-35.4 ps), the register bus outputs (-4.4 ps) and the lane inputs (-8.3 ps) fell below 0. The top's tap and station registers are clocked up to about 31 ps after the partitions' mean arrival, and a lane input reaches the west partitions' pins before their mean arrival. The partition meets hold on these ports with 51, 89, 46 and 14 ps to spare against 0, so each minimum moved to the measured figure less a margin that the partition still meets.
- The lane inputs came within 4.3 ps of their 460 ps late budget at estimated parasitics, so that budget rose to 480 ps. The lane port registers sit at the pins and keep over 180 ps.

The initial lane group left the top 80 ps of the 380 ps budget's remainder for its port buffer, driver and wire, which covers a port buffer (26 to 29 ps) and its driving cell (about 25 ps). Every partition port except `core_clk`, `scan_en` and `test_mode` is registered next to its pin, so the partition keeps over 400 ps on each. `core_reset` also clears the input valids (`lane_rx_valid`, `reg_select`, `time_tick`) on their way into their port registers, so that nothing is taken while the reset is high and a request in the first cycle after it is kept.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - setup and hold, both modes, SS and FF, 5% OCV
     - 0 or better at each level and flat
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - 0.5% partition, 2.5% top
   * - latency, lane input to fabric output at minimum fill
     - at most 15 cycles, equal on all 32 lanes
   * - fill-tracking decision
     - one cycle
   * - throughput
     - 0.346955 blocks per cycle per lane
   * - size
     - partition about 24,500 cells and four SRAMs, spine about 16,000 cells

Verification
------------

The self-checking testbench (`tb/ccb_tb.sv`) drives all 32 lanes through a PHY model that scrambles, slips its block boundary on request and injects header errors, and it runs the lock and alignment rules above on every block it sends. Every block at the fabric ports is checked against what was sent: content, lane, order, header and flags, the gap of two or three cycles between blocks, deletes only of incoming fillers and inserts only as filler blocks. Registers are checked over APB. The delay cases in `tests/cases` are written by the reference model (`make cases`, from `model/make_cases.py`) and must match it (`make cases-check`).

A run is chosen by `+test=NAME`. The partition's sign-off configuration runs the first eight below, and the top's runs those and `capture`. They must stay under 40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - `workload`
     - all 32 lanes at nominal rate in the same phase, target 1, for one pace period of 53,125 cycles: 18,432 blocks on every lane, lanes in step, worst latency of every lane at most 15 cycles and the same on all lanes
   * - `ppm`
     - even lanes at +100 ppm and odd lanes at -100 ppm for 48,000 cycles: worst latency of every lane at most 15 cycles, deletes on fast lanes, inserts on slow lanes, `FILLER_COUNT`
   * - `lock`
     - per-lane cases of slips before lock, a slow PHY, loss and keeping of lock, a displaced and a missing start block, a missing start block followed 64 blocks later by a start block, sparse fillers and overflow, then all lanes through header errors, dense fillers, overflow, relock and a row of 132 start blocks, with the status, sticky and counter registers against the testbench's model
   * - `core_reset`
     - see Resets below
   * - `apb_reset`
     - see Resets below
   * - `registers`
     - reset values, access types, byte strobes, unmapped addresses, back-to-back transfers, time base start and realignment, and 16,500 slips on every lane with `slip_wait` 0, so that `SLIP_COUNT` passes 2^14
   * - `target`
     - raising and lowering `fill_target` on running lanes, lane disable
   * - `delay`
     - the delay cases against the reference model (below)
   * - `capture`
     - the time capture registers: each capture against the bench's own model of the time base in the sampling cycle, pairs of captures against the time_count difference and against each start, core reset, realignment and `FRAME_LENGTH` write between them, reads stepped across frame wraps and realignments of an 11-cycle frame, writes with 11 strobe patterns, 16'h0120, each reset alone in mid-traffic with an access in the first cycle after it, and a `free_run` start with `frame_number` changing in every cycle, whose captures and `FRAME_NUMBER` must count from frame 0
   * - `radio_frame`
     - long run, outside the sign-off command's bench list and run by `make radio-frame` as a step of `make signoff`: 151 hyperframes on every lane, so that the hyperframe counter wraps from 149 to 0

Latency and delay readings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Equal latency within the bound is shown by the `workload` run. Latency is taken per block from its valid cycle at `lane_rx_*` to its cycle at `fabric_*`. The run fails when the worst latency of any lane is over 15 cycles or when the worst latencies of two lanes differ, and it prints the figures `latency_cycles` and `latency_spread_cycles` (11 and 0 in run 35). The `ppm` run holds every lane to 15 cycles at +100 and -100 ppm.

The delay monitor is checked by the `delay` run, on the cases `delay_nominal`, `delay_fast` and `delay_slow` (sharing one run, each on its own lanes), `delay_target` and `delay_realign`. Each case gives the frame length, the `frame_sync` cycles, the lane's rate and phase, and the model's readings. The testbench reads `DELAY`, `ENTRY_TIME`, `EXIT_TIME` and `DELAY` again for every new reading on every lane and fails on any word that differs from the case, on a reading count that skips, and on a reading of the case that never comes. It also compares each lane's best and worst latency and its insert and delete counts with the case. In run 35 a copy of `delay_nominal.memh` with the exit time of reading 0 raised by one cycle (192 for 191) made the run `+test=delay_nominal`, which puts that case on all 32 lanes, fail once on every lane, and the committed case passed. In the same run the partition's mutant 5 (bit 4 of `exit_time` stuck at 0) was caught by the `delay` run, which read an exit time of 172 where the case gives 188.

Resets
~~~~~~

The register map has no soft reset and no per-lane reset. Clearing a lane's `enable` stops and flushes the lane without resetting it, and is checked by the `target` run. Each reset input has its own run:

.. list-table::
   :header-rows: 1

   * - run
     - reset alone in traffic
     - access in the first cycle after the reset
   * - `core_reset`
     - `core_rst_n` pulses of 5 ns on all 32 running lanes, while APB transfers wait and at every core cycle of a lane register write and read (stepped trials) and behind back-to-back transfers; a transfer still waiting ends with `apb_pslverr`, a write cut by the reset is undone, lane and fabric outputs stay 0 during the reset, and the lanes restart at the next start block after it; the same in test mode with short pulses
     - lane blocks from the first cycle after the stretched reset (above); APB reads issued back to back from the first APB cycle after `core_rst_n` rises: at least the first ends with `apb_pslverr`, those refused once the APB domain has seen the reset end in one access cycle, and the first read that completes without error ends at least 64 core cycles after the rise, starts at most 70 core cycles plus 6 APB cycles after it, and returns the reset value
   * - `apb_reset`
     - `apb_rst_n` pulses of 4 APB cycles at points three core cycles apart across a lane register write, with all lanes running in step: `apb_pready` stays 0 in the reset, the write lands whole or not at all, and no lane misses a block
     - an APB read in the first APB cycle after `apb_rst_n` rises completes with the right data and no error; in test mode the same with the reset bypassing its synchronizer

The lane ports are driven through every core reset, and the lanes must lock, align and run again from the first start block after it. The `core_reset` run ends with a reset in which every lane gets a block with an invalid header every other cycle, odd lanes one cycle after even ones, so that the first slip of each lane after the release marks the first block it took, three cycles earlier. No lane may take a block within 64 cycles of the rise of `core_rst_n`, and every lane must take the first block it is sent from the cycle in which the first lane takes one, because the reset reaches all partitions through equal stations. The stretch is specified only as at least 64 cycles, so that first cycle is measured (68 cycles after the rise in run 35) rather than checked against a stated figure.

Mutation testing
~~~~~~~~~~~~~~~~

The sign-off command draws 50 mutants at each level and runs the eight sign-off runs against each. The survivors of the sign-off runs 33 (partition) and 34 (top) got the tests listed here, and run 35 repeated both draws: 29 of 30 and 19 of 20 caught at the partition (bars 26 and 14), and 30 of 30 and 17 of 20 at the top, where the remaining three are the wrap constant and two equivalent mutants.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - outcome
   * - partition
     - `ccb_partition_regs.sv:137`, bit 14 of `lane_slip_count` stuck at 0
     - caught by `registers` (16,500 slips on every lane)
   * - partition
     - `ccb_elastic_buffer.sv:89`, bit 31 of `entry_start` stuck at 0 (start flag of entry 31)
     - caught by `lock` (a row of 132 start blocks puts a start flag in every entry, and each must leave with `fabric_start`)
   * - partition
     - `ccb_frame_align.sv:48`, `aligned` stuck at 1 in `!aligned` of `restart`
     - caught by `lock` (after a missing start block the counters stand at the hyperframe's last block, and the start block 64 blocks later must align the lane)
   * - partition
     - `ccb_partition.sv:65`, `reg_addr_port[4]` stuck at 0
     - not reachable from the top's ports, so a miss at the partition level (below)
   * - partition
     - `ccb_rate_comp.sv:49`, `!read_next` stuck at 1 in `read_head`
     - equivalent (below)
   * - top
     - `ccb_frame_align.sv:74`, bit 7 of the constant 0 inverted in the hyperframe wrap
     - a miss in the sign-off runs; caught by `radio_frame` (below)
   * - top
     - `ccb_elastic_buffer.sv:108`, SRAM `read_enable` stuck at 1
     - equivalent (below)
   * - top
     - `ccb_frame_align.sv:89`, `!block_lock || lost_start` stuck at 0 for `sparse_count`
     - equivalent (below)

These three are equivalent at the ports:

- `read_enable` stuck at 1. The SRAM then reads its read address on every edge. Its data is loaded into the read data register only in the cycle after a send decision, and such a decision that inserts nothing always asserts `read_head` or `read_next`, so the data loaded was read on the decision's edge in both designs. The extra reads change the SRAM's output only in cycles where nothing takes it.
- `!read_next` stuck at 1. `read_head` is then also high whenever `read_next` is. The read pointer takes `read_next` first, the read address is chosen by `read_next`, and the read enable is the OR of both, so these do not change. `exit` would differ only for a head entry that is both a filler and a start block, and no entry is, because both flags come from the block type byte.
- `sparse_count` not cleared on loss of lock or a missing start block. The count only matters while the lane is aligned, and after either event the lane is in hunt. The next block that passes is the start block that aligns it, and that block sets the count to 1 in both designs, so `filler_sparse` is unchanged.

Two survivors remain misses:

- `reg_addr_port[4]` stuck at 0. The APB slave forwards to a partition only lane offsets up to 16'h20 (words 0 to 8) and answers every other lane offset itself with `apb_pslverr`, so bit 4 of the partition's word address is 0 on every request that reaches it. At the partition's own ports the mutant would alias words 16 to 31 of a lane onto words 0 to 15, but the partition is tested where it stands, in the top, and no access at the top's ports can show it. At the top the mutant is equivalent.
- The hyperframe wrap constant. The counter wraps only after 150 hyperframes, 3,686,400 aligned blocks, which takes about 3.7 million cycles even at one block per cycle, far beyond the 40 s of the sign-off runs. The `radio_frame` run drives that stream (one block per cycle on every lane, outside the PHY's gearbox pattern, which only the latency bound relies on) and reads `LANE_STATUS` in hyperframes 0, 149 and 0 again. `make radio-frame` builds the bench on the RTL with Verilator and runs it (278 s of simulation in run 56), and `make signoff` runs it as one of its steps. In run 35 it failed with the mutant on and passed without it, and in run 56 `make radio-frame-reject` failed it on RTL whose counter wraps at 148.
