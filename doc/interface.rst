kearsarge-ccb interface
=======================

This document gives what is seen at the ports and registers of the bridge, fully enough to verify it. Behaviour behind the registers (lock, alignment, compensation, time base) is specified in `plan.rst`. All lane and fabric ports are synchronous to `core_clk`, and the APB ports to `apb_clk`.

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

`fabric_block` holds the block's descrambled payload in bits [65:2] and its sync header (2'b10 data, 2'b01 control) in bits [1:0]. It is not defined while `fabric_valid` is 0. `fabric_valid`, `fabric_start`, `fabric_filler`, `lane_slip` and `lane_phy_enable` are 0 during and after a core reset until the function sets them.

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
     - `time_count` at the time base when the read is executed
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
     - live state, sticky events, and the aligner's hyperframe counter (0 to 149)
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

- APB during a core reset: the access ends with `apb_pslverr` and zero data at once, and no request reaches the core domain. An access already waiting ends with `apb_pslverr` when the reset is seen. A write that had landed before the reset is undone by the reset.
- An access in the first cycle after `core_rst_n` rises: the stretched reset and its synchronization into `apb_clk` last about 64 core cycles and three APB cycles more, so an access whose access phase starts before the APB domain sees the reset state clear ends with `apb_pslverr`, and the first one after that completes normally.
- An access in the first cycle after `apb_rst_n` rises: the reset synchronizer holds the APB domain in reset for two or three more APB cycles, during which `apb_pready` stays 0. The slave then takes the transfer in its access phase and completes it normally. If the core half was still finishing the request of an access cut by the APB reset, the new request waits until that handshake is closed.
- Partial strobes: bytes whose strobe is clear keep their value, in every RW register.
- Sticky bit set by hardware in the cycle in which a W1C write clears it: the bit stays set.
- Writes of `fill_target` or `enable` while the lane runs: the new value applies from the cycle after the write. A lower target is reached by deleting incoming fillers, a higher one by inserting.
- `frame_sync` in the same cycle as a write of `TIME_CONTROL` or `FRAME_LENGTH`: the alignment happens with the old values, and the new values apply from the next cycle.
- Reads of the delay readings while they change: the four readings change in one cycle. Software reads `DELAY`, then `ENTRY_TIME` and `EXIT_TIME`, then `DELAY` again, and the set is consistent when the reading count is the same both times. A new reading comes at most once per hyperframe (about 67 us), while the four reads take well under 1 us.
- Counters are read-only and wrap. A counter read in the cycle of its increment returns either value.
