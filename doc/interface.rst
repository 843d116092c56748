kearsarge-ccb interface
=======================

This document gives what is seen at the ports and registers of the bridge, fully enough to verify it. Behaviour behind the registers (lock, alignment, compensation, time base) is given in the kearsarge-ccb specification. All lane and fabric ports are synchronous to `core_clk`, and the APB ports to `apb_clk`.

Top ports
---------

Lane k owns bits [66k+65:66k] of `lane_rx_block` and `fabric_block`, and bit k of every other lane and fabric vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - `core_clk`
     - in
     - 1
     -
     - south
     - core clock, 941 ps
   * - `core_rst_n`
     - in
     - 1
     - async
     - south
     - core reset, active low, at least three core cycles
   * - `apb_clk`
     - in
     - 1
     -
     - south
     - APB clock, 10 ns
   * - `apb_rst_n`
     - in
     - 1
     - async
     - south
     - APB reset, active low, at least three APB cycles
   * - `lane_rx_block`
     - in
     - 2112
     - core
     - west (lanes 0 to 15), east (16 to 31)
     - received 66-bit blocks
   * - `lane_rx_valid`
     - in
     - 32
     - core
     - west, east
     - block valid, never in two consecutive cycles
   * - `lane_phy_ready`
     - in
     - 32
     - core
     - west, east
     - PHY ready status
   * - `lane_slip`
     - out
     - 32
     - core
     - west, east
     - one-cycle slip request
   * - `lane_phy_enable`
     - out
     - 32
     - core
     - west, east
     - PHY enable, from `PHY_ENABLE`
   * - `fabric_block`
     - out
     - 2112
     - core
     - north
     - block to the fabric: descrambled payload in [65:2], header in [1:0]
   * - `fabric_valid`
     - out
     - 32
     - core
     - north
     - block valid, one cycle per tick for a running lane
   * - `fabric_start`
     - out
     - 32
     - core
     - north
     - block is a start block, 0 when not valid
   * - `fabric_filler`
     - out
     - 32
     - core
     - north
     - block is a filler, incoming or inserted, 0 when not valid
   * - `frame_sync`
     - in
     - 1
     - core
     - south
     - one-cycle pulse at each 10 ms radio frame boundary
   * - `frame_number`
     - in
     - 12
     - core
     - south
     - radio frame number, sampled with `frame_sync`
   * - `apb_psel`, `apb_penable`, `apb_pwrite`
     - in
     - 1 each
     - APB
     - south
     - APB4 control
   * - `apb_paddr`
     - in
     - 16
     - APB
     - south
     - byte address, bits [1:0] ignored
   * - `apb_pwdata`, `apb_pstrb`, `apb_pprot`
     - in
     - 32, 4, 3
     - APB
     - south
     - write data, byte strobes, protection (ignored)
   * - `apb_prdata`, `apb_pready`, `apb_pslverr`
     - out
     - 32, 1, 1
     - APB
     - south
     - APB4 response
   * - `scan_en`, `test_mode`
     - in
     - 1 each
     - static
     - south
     - 0 in functional mode, 1 in shift
   * - `scan_in`, `scan_out`
     - in, out
     - 17 each
     - shift
     - south
     - chains 0 to 15 on `core_clk`, chain 16 on `apb_clk`

`fabric_block` holds the block's descrambled payload in bits [65:2] and its sync header (2'b10 data, 2'b01 control) in bits [1:0]. It is not defined while `fabric_valid` is 0. `fabric_valid`, `fabric_start`, `fabric_filler`, `lane_slip` and `lane_phy_enable` are 0 from the seventh rising edge of `core_clk` after `core_rst_n` falls, through the reset and after it until the function sets them.

Partition ports
---------------

The partition's ports in its own (R0) view, with `LANES` lanes. Lane l owns bits [66l+65:66l] of the block vectors and bit l of the others.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - registered at the pin
   * - `lane_rx_block`, `lane_rx_valid`
     - in
     - LANES x 66, LANES
     - west
     - yes
   * - `lane_slip`
     - out
     - LANES
     - west
     - yes
   * - `fabric_block`, `fabric_valid`, `fabric_start`, `fabric_filler`
     - out
     - LANES x 66, LANES each
     - east
     - yes
   * - `reg_select`, `reg_write`, `reg_addr`, `reg_strobe`, `reg_wdata`
     - in
     - 1, 1, 8, 4, 32
     - east
     - yes
   * - `reg_rdata`, `reg_ready`
     - out
     - 32, 1
     - east
     - yes
   * - `time_count`, `time_tick`
     - in
     - 32, 1
     - east
     - yes
   * - `core_reset`
     - in
     - 1
     - east
     - yes
   * - `core_clk`, `scan_en`, `test_mode`
     - in
     - 1 each
     - east
     - no, buffered to the tree and SE pins
   * - `scan_in`, `scan_out`
     - in, out
     - 8 each
     - east
     - chain ends

Partition register bus
~~~~~~~~~~~~~~~~~~~~~~

A request is `reg_select` high for one cycle, with `reg_write`, `reg_addr` (a word address), `reg_strobe` and `reg_wdata` valid in that cycle. The partition answers with `reg_ready` high for one cycle, exactly three cycles after the request at its ports, with the read data on `reg_rdata` (zero for a write). `reg_rdata` is zero whenever `reg_ready` is low, so the spine can OR the partitions' responses. At most one request is outstanding. A write takes effect two cycles after the request at the ports.

APB
---

The slave follows APB4. A transfer has a setup cycle and one or more access cycles, and ends in the access cycle in which `apb_pready` is 1. `apb_prdata` is valid in that cycle for a read and is zero otherwise. A mapped access crosses into the core domain and takes about four to six APB cycles. Writes honour `apb_pstrb`: each register field changes only in the bytes whose strobe is set. A write with no strobe set changes nothing. `apb_pprot` is ignored.

`apb_pslverr` is 1 in the completing cycle, with zero read data, in these cases:

- the address is not in the map below;
- the core domain is in reset when the access phase starts (the transfer completes in its first access cycle and raises no request);
- a core reset begins while the access waits for the core domain.

A write to a read-only register or field is ignored and completes without error. While the APB domain is in reset `apb_pready` is 0 and no transfer is accepted.

Address map
-----------

Byte addresses. Bit 15 of the address selects the partitions.

.. list-table::
   :header-rows: 1

   * - range
     - block
   * - 16'h0000 to 16'h0FFF
     - spine registers (listed below, others unmapped)
   * - 16'h8000 + p x 16'h400
     - partition p, where p = 0 to 3 are `u_partition_w0` to `w3` and p = 4 to 7 are `u_partition_e0` to `e3`
   * - partition base + l x 16'h80
     - lane l of the partition (l below `LANES`), global lane p x `LANES` + l

Within a lane only the offsets listed below are mapped. Partition words above the last lane's block are unmapped.

Spine registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 16'h0000
     - `BRIDGE_ID`
     - [31:16] 16'h0CCB, [15:8] 8'h01, [7:0] lanes per partition
     - RO
     - 32'h0CCB_0104
     - identification
   * - 16'h0100
     - `TIME_CONTROL`
     - [0] `free_run`
     - RW
     - 0
     - start the time base without `frame_sync`
   * - 16'h0104
     - `TIME_STATUS`
     - [0] `started` (RO), [8] `sync_error` (W1C)
     - mixed
     - 0
     - time base state, off-boundary `frame_sync` seen
   * - 16'h0108
     - `FRAME_LENGTH`
     - [23:0] cycles per radio frame
     - RW
     - 24'd10625000
     - frame position wraps at this count (0 means 2^24)
   * - 16'h010C
     - `FRAME_NUMBER`
     - [11:0]
     - RO
     - 0
     - local radio frame number
   * - 16'h0110
     - `SYNC_ERRORS`
     - [15:0]
     - RO
     - 0
     - off-boundary `frame_sync` count, wraps
   * - 16'h0114
     - `TIME_COUNT`
     - [31:0]
     - RO
     - 0
     - `time_count` at the time base when the read is executed. The read also loads `CAPTURE_FRAME` and `CAPTURE_POSITION`
   * - 16'h0118
     - `CAPTURE_FRAME`
     - [11:0]
     - RO
     - 0
     - local frame number in the cycle whose `time_count` the last `TIME_COUNT` read returned
   * - 16'h011C
     - `CAPTURE_POSITION`
     - [23:0]
     - RO
     - 0
     - frame position in that same cycle
   * - 16'h0200
     - `PHY_ENABLE`
     - [31:0], bit k for lane k
     - RW
     - 0
     - drives `lane_phy_enable`
   * - 16'h0204
     - `PHY_READY`
     - [31:0], bit k for lane k
     - RO
     - 0
     - `lane_phy_ready` registered

The two capture registers place a `time_count` value, such as a delay monitor timestamp, against the radio frame. While the time base has run less than 2^32 cycles since its last alignment, the position is `time_count` mod `FRAME_LENGTH`, but once `time_count` has wrapped (after 4.04 s, and 2^32 is no multiple of 10,625,000) only a capture gives it. Software reads `TIME_COUNT` and then the two capture registers, which keep their values until the next `TIME_COUNT` read. A read of a capture register does not load it. A core reset clears both, and an APB reset leaves them. Between two captures with no core reset, time base start, realignment or `FRAME_LENGTH` write between them, the position difference equals the `time_count` difference mod `FRAME_LENGTH`, and the frame number difference equals the frames passed, mod 4096.

Lane registers
~~~~~~~~~~~~~~

Offsets from the lane's base.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 16'h00
     - `LANE_CONTROL`
     - [0] `enable`, [14:8] `fill_target`, [23:16] `slip_wait`
     - RW
     - 32'h0020_0101
     - lane enable, fill target T in entries (0 counts as 1), slip wait in blocks
   * - 16'h04
     - `LANE_STATUS`
     - [0] `block_lock`, [1] `aligned`, [2] `running` (RO); [8] `lock_lost`, [9] `misaligned`, [10] `overflow`, [11] `filler_sparse` (W1C); [31:24] `hyperframe` (RO)
     - mixed
     - 0
     - live state, sticky events, and the aligner's hyperframe counter (0 to 149), which holds its last value while the lane hunts
   * - 16'h08
     - `SLIP_COUNT`
     - [15:0]
     - RO
     - 0
     - slip requests, wraps
   * - 16'h0C
     - `FILLER_COUNT`
     - [15:0] inserted, [31:16] deleted
     - RO
     - 0
     - filler inserts and deletes, each wraps
   * - 16'h10
     - `ERROR_COUNT`
     - [15:0] overflows, [31:16] misalignments
     - RO
     - 0
     - each wraps
   * - 16'h14
     - `FILL`
     - [7:0]
     - RO
     - 0
     - current fill f
   * - 16'h18
     - `ENTRY_TIME`
     - [31:0]
     - RO
     - 0
     - entry time of the last start block read out
   * - 16'h1C
     - `EXIT_TIME`
     - [31:0]
     - RO
     - 0
     - its exit time
   * - 16'h20
     - `DELAY`
     - [15:0] delay, [23:16] fill at exit, [30:24] reading count, [31] marked
     - RO
     - 0
     - delay reading

Unused bits read as zero. Sticky bits are set by the event and cleared by writing 1 to them with the byte strobe of their byte set.

Where requests meet
-------------------

Each row gives what happens when two requests meet on one register, counter, memory entry or port, or states that their order is free. Cycle counts at a partition are from the request at its ports, where a write takes effect two cycles later and a read samples its register one cycle later. Bench runs are named by their plusargs (`+test=NAME`). Where a row says that nothing checks it, no test aims at that case and its outcome rests on reading the RTL.

APB and the resets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - checked by
   * - access that starts while the APB domain sees the core reset
     - ends in its first access cycle with `apb_pslverr` and zero read data, and raises no request
     - `+test=core_reset` (accesses from the first APB cycle after release)
   * - core reset while an access waits for the core domain
     - ends with `apb_pslverr` and zero read data as soon as the reset state reaches `apb_clk`, also when the acknowledge is seen in the same APB cycle, because the reset undoes a write that has landed. After the reset the register holds its reset value.
     - `+test=core_reset` (a 5 ns pulse during a waiting write, and a pulse stepped from 8 cycles before to 8 cycles after the handshake, in writes and reads)
   * - core reset while the second of two back-to-back accesses waits for the first handshake to close
     - the second ends with `apb_pslverr`. The first has already ended without error
     - `+test=core_reset` (back-to-back pairs)
   * - access in the first cycle after `core_rst_n` rises
     - ends with `apb_pslverr` until the APB domain sees the core reset end, which is 66 core cycles after the release (two synchronizer cycles and the 64-cycle stretch) and two or three APB cycles more. The first access after that completes normally.
     - `+test=core_reset` (the first error-free access starts within 70 core cycles and six APB cycles)
   * - request still high in the core half when a core reset ends
     - never executed: after a reset the core half ignores the request until it has seen it low
     - `+test=core_reset` (test-mode trials, a write still requested when a short reset ends)
   * - APB reset during an access
     - the slave keeps working for the two or three `apb_clk` edges of its synchronizer, so an access may still complete there: in those edges `apb_pready`, `apb_pslverr` and `apb_prdata` may complete the access after `apb_psel` has fallen. From then on `apb_pready` is 0 and the access never completes. If the core half has already issued the request, it finishes on the register bus (a write lands) without an acknowledge. The register then holds the old or the new value, and which of the two is free.
     - `+test=apb_reset` (resets stepped through a write, old or new value accepted; `apb_pready` low from the fourth edge of every APB reset)
   * - access in the first cycle after `apb_rst_n` rises
     - `apb_pready` stays 0 for the two or three cycles of the synchronizer. The slave then takes the access in its access phase and completes it normally. If the core half is still closing the handshake of an access cut by the reset, the new request waits until that acknowledge has fallen.
     - `+test=apb_reset` (a read in the first cycle after each reset, also in test mode)
   * - APB reset alone
     - lane traffic, the time base and the register contents are untouched, apart from a write cut by the reset (row above)
     - `+test=apb_reset` (lanes checked in lockstep through the resets)
   * - core reset alone
     - the APB domain keeps running, and every access meets the rows above
     - `+test=core_reset`
   * - two back-to-back accesses
     - the second is taken at once but raises its request only after the first acknowledge has fallen, so accesses execute and complete in order
     - `+test=registers` (a chain of 128 accesses across lanes, partitions and the spine)

Register fields and the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - checked by
   * - sticky bit (`lock_lost`, `misaligned`, `overflow`, `filler_sparse`, `sync_error`) set by its event in the cycle in which a write of 1 clears it
     - the bit stays set, because the event wins over the clear
     - nothing. Clears are tested with no event pending (`+test=lock`, `+test=registers`)
   * - clearing write without the strobe of byte 1, or with 0 in the bit
     - the bit stays set
     - `+test=lock`, `+test=registers`
   * - write to another spine register with bit 8 and the strobe of byte 1 set, while `sync_error` is set
     - `sync_error` stays set
     - `+test=registers` (`PHY_ENABLE` and `TIME_CONTROL`)
   * - `frame_sync` off the boundary when the last transfer was a clearing write of `TIME_STATUS`
     - `sync_error` is set again and stays set until the next clearing write
     - `+test=registers`
   * - counter (`SLIP_COUNT`, `FILLER_COUNT`, `ERROR_COUNT`, `SYNC_ERRORS`) read in the cycle of its increment
     - returns the value before that increment. The next read shows it. Both halves of `FILLER_COUNT` and of `ERROR_COUNT` are taken in the same cycle.
     - `+test=ppm`, `+test=target`, `+test=workload`, `+test=lock` (each read lies between the counts seen at the ports before and after it). The exact cycle is not aimed at
   * - write with some byte strobes clear
     - bytes whose strobe is clear keep their value in every RW register, and a write with no strobe set changes nothing
     - `+test=registers` (`LANE_CONTROL`, `FRAME_LENGTH`, `PHY_ENABLE`)
   * - write to a counter or another read-only field
     - ignored without error, and the counter goes on counting
     - `+test=registers`
   * - write to any register other than `PHY_ENABLE`
     - `PHY_ENABLE` and `lane_phy_enable` keep their value
     - `+test=registers` (a write with every byte strobe set to each other spine register, read-write and read-only, and to one lane's `LANE_CONTROL` in each partition, each followed by a look at `lane_phy_enable` and a read of `PHY_ENABLE`)
   * - read of `FILL`, `LANE_STATUS` or `PHY_READY` while it changes
     - returns the value of the sampling cycle. `PHY_READY` is `lane_phy_ready` one cycle late. Each sticky bit is set one cycle after its event shows in the live bits, and `running` and `FILL` show a stop one cycle after `aligned` falls, so for one sampling cycle a read can show `block_lock` 0 with `lock_lost` still 0, or `aligned` 0 with `running` 1 and the fill before the flush
     - `+test=target` (`FILL` within T - 2 and T + 1), `+test=lock` (hyperframe count before or after the read)
   * - read of the delay readings while a new one arrives
     - the four readings change in one cycle, and `DELAY` holds the reading count, the fill at exit, the delay and the mark of one reading. A set read as `DELAY`, `ENTRY_TIME`, `EXIT_TIME`, `DELAY` is consistent when both reading counts agree.
     - `+test=delay` (every set read this way and compared with the reference model)
   * - read of `TIME_COUNT`
     - returns `time_count` of one cycle at a fixed distance after the request reaches the core domain
     - `+test=registers` (within the cycles of the access)
   * - `frame_sync` next to a write of `TIME_CONTROL` or `FRAME_LENGTH`
     - a `frame_sync` at the port in cycle s is judged in cycle s+1 with the values of that cycle: one in the cycle before the write's executing cycle is aligned with the old values, one in the executing cycle or later with the new ones
     - nothing
   * - write of `FRAME_LENGTH` while the time base counts
     - from the next cycle the position is compared with the new length, and a length whose last position the frame position has already reached wraps it to 0 at once
     - nothing. `+test=registers` writes it before the start
   * - `free_run` set with no `frame_sync` before it
     - the time base starts with frame number 0, its reset value, and advances it at each frame wrap. The `frame_number` port is sampled only with `frame_sync`, so its value at the start does not matter. `FRAME_NUMBER` reads 0 in the first frame.
     - `+test=capture` (`FRAME_NUMBER` read between captures in frames 0 to 4)
   * - write setting `free_run` next to the first `frame_sync`, which is at the port in cycle s
     - a write that executes in cycle s starts the time base once, on the `frame_sync`, with its frame number. A write that executes in cycle s-1 starts the time base by itself (tick and `time_count` 0 in cycle s+1), and the `frame_sync` then counts as one off the boundary when `frame_length` is above 1
     - nothing
   * - `free_run` cleared after the time base has started
     - nothing changes. Only a core reset stops the time base
     - nothing
   * - `frame_sync` on the time base's own frame boundary
     - nothing changes
     - `+test=registers`
   * - `frame_sync` off the boundary, next to a tick
     - counted in `SYNC_ERRORS`, sets `sync_error`, realigns. A tick right after a tick is dropped, and readings across the jump are marked
     - `+test=registers`, `+test=delay` (case `delay_realign`)
   * - `frame_sync` during a core reset
     - ignored. The time base starts at the first `frame_sync` after the reset
     - nothing
   * - register written just before a core reset
     - the reset returns it to its reset value, and `lane_phy_enable` falls to 0
     - `+test=core_reset` (`LANE_CONTROL` in the stepped trials, `PHY_ENABLE` in test mode, once with a lane write after it and once as the last transfer before the reset, with `lane_phy_enable` watched for 100 cycles after the reset)

Time capture
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - checked by
   * - `TIME_COUNT` read whose sampling cycle is the cycle of a frame wrap
     - all three values are those of that cycle, before the wrap: the last position (`FRAME_LENGTH` - 1) and the frame number before its increment
     - `+test=capture` (reads stepped across wraps of a short frame)
   * - `TIME_COUNT` read whose sampling cycle is the cycle of a realignment
     - all three values are those of that cycle, before the realignment. The next read sees `time_count` and the position restart from 0 and the frame number of the `frame_sync`
     - `+test=capture` (reads stepped across `frame_sync` pulses)
   * - `TIME_COUNT` read before the time base starts
     - returns 0, and both registers read 0 afterwards. The read loads the frame number and position, which are 0 until the start, into registers that already hold 0, so at the ports a load cannot be told from no load. The registers cannot hold anything else while the time base has not started, because a nonzero capture needs a started time base and only a core reset, which clears them, stops it.
     - `+test=capture` (reads before the first start and after every core reset)
   * - `TIME_COUNT` read whose sampling cycle is the first cycle of the start, the cycle of its first tick
     - returns 0 and loads position 0 and the start's frame number. The cycle before has `time_count` 0 as well, with frame number 0, so a read that returns 0 may leave either frame number in `CAPTURE_FRAME`.
     - nothing. `+test=capture` checks reads before and after the start
   * - `TIME_COUNT` read after a `free_run` start
     - `CAPTURE_FRAME` counts from frame 0 (Register fields and the hardware), so until a realignment or a `FRAME_LENGTH` write it is `time_count` / `FRAME_LENGTH` mod 4096 and `CAPTURE_POSITION` is `time_count` mod `FRAME_LENGTH`, while `time_count` has not wrapped
     - `+test=capture` (frame length 1500, `frame_number` changing in every cycle)
   * - core reset alone, after a capture or while a `TIME_COUNT` read waits for the core domain
     - both registers read 0 after the reset. The waiting read ends with `apb_pslverr` (APB and the resets)
     - `+test=capture` (core reset in mid-traffic, access in the first cycle after it)
   * - APB reset alone
     - both registers keep their values. A `TIME_COUNT` read cut by the reset that has already reached the core domain still loads them
     - `+test=capture` (APB reset in mid-traffic, access in the first cycle after it)
   * - write to `CAPTURE_FRAME` or `CAPTURE_POSITION`, with any byte strobes
     - ignored without error, and the value stays
     - `+test=capture`
   * - read of `CAPTURE_FRAME` or `CAPTURE_POSITION`
     - returns the value and loads nothing
     - `+test=capture`
   * - frame wrap, realignment or `FRAME_LENGTH` write after a capture
     - the registers keep the capture
     - `+test=capture`
   * - access to 16'h0120
     - unmapped: ends with `apb_pslverr`
     - `+test=capture`

Lane control and the fill loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - checked by
   * - `fill_target` written while the loop adjusts the fill
     - the 7-bit field changes on one edge, so no decision sees part of it. A decision in the cycle that executes the write still uses the old target, every later one the new. A lower target is reached by deleting incoming fillers, at most one per tick and only with a filler at the head. A higher one is reached by inserting on every tick while f <= T - 2, which reads nothing, so the fill rises at the rate of the writes. Nothing limits the target below the buffer's 128 entries.
     - `+test=target` (targets raised to 3 to 120 and lowered to 2: inserts and deletes counted, none of the other kind, `FILL` in range). Targets above 120 are not run
   * - `enable` cleared while the lane runs
     - from the cycle after the write the lane makes no decision, and its buffer is flushed (`FILL` reads 0). Blocks already decided leave the fabric port during the next five cycles.
     - `+test=target` (no block 20 cycles after the write, status and `FILL`)
   * - `enable` set again, or set in the cycle of a start block
     - the lane starts at the first start block that arrives after the cycle that executes the write, with an empty buffer (aligned and with the time base started)
     - nothing
   * - `slip_wait` written while a slip wait counts
     - the wait in progress keeps the value loaded at its slip request. The new value applies from the next request
     - nothing
   * - lane start and a tick in the same cycle
     - the tick sends nothing for that lane. The lane runs from the next cycle
     - `+test=delay` compares latencies and filler counts with the reference model, which starts lanes the same way. The case is not aimed at
   * - overflow and a tick in the same cycle
     - the lane stops, sends nothing on that tick and flushes. It restarts at the next start block
     - `+test=lock` (no block sent after an overflow, restart at the next start block)

Shared resources inside a lane and the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - checked by
   * - SRAM write and read port on one entry in one cycle
     - never happens: a decision reads only entries written at least one cycle earlier (f >= 1 for the head, f >= 2 for the entry after it), and a write that finds the buffer full is refused as an overflow. The flag array is safe for the same reason.
     - `+test=ppm` and `+test=workload` check for stale and repeated blocks. No check looks at the addresses
   * - delay monitor: entry and exit of start blocks in the same cycle
     - the exit's reading takes the previous entry time, and the new entry's time is kept from the end of that cycle. The mark restarts with the new entry
     - nothing
   * - delay monitor: a second start block enters before the first has left the buffer
     - the monitor keeps one entry time, so the first start block's reading takes the second one's entry time and mark, and the second's reading repeats that entry time. This needs a start block that realigns the lane within f blocks of the previous one.
     - nothing
   * - read return of the two partitions of a row, and of the spine's own registers
     - never meet: only one register request is outstanding, and every source drives zero read data while it does not answer
     - `+test=registers` (back-to-back accesses to lanes of different partitions and the spine)
   * - partition register request in the first cycle after `core_reset` falls at the partition's pin
     - kept, because the port register is cleared by the pin itself. A request while the pin is high is dropped. From the APB side no request can reach a partition this early: the partitions leave reset three core cycles after the spine, and the APB domain sees the reset end two or three APB cycles after the spine.
     - nothing at the partition's own ports
   * - lane block at the port during a core reset, and in the first cycle after it
     - dropped during the reset, and taken from the first cycle after `core_reset` falls at the partition's pin
     - `+test=core_reset` resets lanes in mid-traffic and restarts them. No block is aimed at the first cycle
