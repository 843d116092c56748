PHY_ENABLE kept across other writes and across a core reset
===========================================================

Commit `c206f51` adds two checks to the bench and one fault (`tests/faults/phy_enable_any_spine_write.patch`). The
fault changes one line of `rtl/ccb_phy_control.sv`::

    -  assign enable_write = spine_select && spine_write && spine_word == PHY_ENABLE_WORD;
    +  assign enable_write = spine_select && spine_write || spine_word == PHY_ENABLE_WORD;

so that every spine write, and every cycle in which the register bus holds PHY_ENABLE's word address (which it keeps
after a transfer until the next), writes `PHY_ENABLE` with the bus's data and strobes. With the bench of commit
`ebafa4f`, all nine tests of `design.json` pass on it (run with the scratch script described below): no test wrote another register after `PHY_ENABLE` and looked at `PHY_ENABLE` again, and
the test mode reset trial of `+test=core_reset` always put a lane write between its `PHY_ENABLE` write and the reset.

The new checks (doc/interface.rst, Register fields and the hardware):

- `+test=registers`: with `PHY_ENABLE` at 32'hA5A5_FF3C, a write with every byte strobe set to each of the ten other
  spine registers (`FRAME_LENGTH`, `TIME_CONTROL`, `TIME_STATUS`, `PHY_READY`, `BRIDGE_ID`, `FRAME_NUMBER`,
  `SYNC_ERRORS`, `TIME_COUNT`, `CAPTURE_FRAME`, `CAPTURE_POSITION`; the read-write ones with the values they hold)
  and to one lane's `LANE_CONTROL` in each partition, each followed by a look at `lane_phy_enable` and a read of
  `PHY_ENABLE`.
- `+test=core_reset`: in test mode, a `PHY_ENABLE` write of 32'h3C3C_A5A5 as the last transfer before a five-cycle
  core reset, then `lane_phy_enable` watched from 12 to 111 cycles after the reset and `PHY_ENABLE` read.

Runs, each `bash tests/radio_frame/run.sh` with `BENCH_TEST` set (Verilator, seed 1, 0.941 ns). The project's RTL
was run by hand on `c206f51`'s tree; the faulted copy was run by sign-off's faults check below, whose command logs
give the figures:

.. list-table::
   :header-rows: 1

   * - RTL
     - `+test=registers`
     - `+test=core_reset`
   * - the project's
     - BENCH PASS, 0 failures, ends at cycle 104,231
     - BENCH PASS, 0 failures, ends at cycle 73,672
   * - with the fault
     - BENCH FAIL, 36 failures: each of the 18 writes fails both the port check and the read. The first is
       ``lane_phy_enable 00120000 after a FRAME_LENGTH write, expected a5a5ff3c``
     - BENCH FAIL, 43 failures. The first is ``lane_phy_enable 3c3ca5a5 12 cycles after a test mode core reset that
       followed a PHY_ENABLE write``, then the bench's reset monitor in each cycle to 60 cycles after the reset, and the
       read of `PHY_ENABLE` (3c3ca5a5, expected 0)

`signoff run signoff/kearsarge_ccb.toml --only faults --out build/signoff/s15_faults` on `c206f51`'s tree: faults
passed 7 of 7 items in 1,153 s, among them `phy_enable_any_spine_write_registers` ("the command exited with 2 and
printed 'expected a5a5ff3c'") and `phy_enable_any_spine_write_core_reset` ("... printed 'that followed a PHY_ENABLE
write'"). The check first runs each command on a clean copy, where both pass.

The same fault in the other decoders
------------------------------------

The fault's form (the second `&&` of a register decode turned into `||`) was then planted by hand, one at a time, in
the other write and capture decodes of the register bus, and the whole bench (all nine tests of `design.json`) was
run on each copy with the checks of `c206f51`, by a scratch script that builds the bench once per copy:

.. list-table::
   :header-rows: 1

   * - decode
     - tests that fail
     - first failure
   * - `ccb_time_base` `control_write` (TIME_CONTROL)
     - registers, delay
     - ``TIME_COUNT after a write at 16'h0114 read 000002bb, expected 00000000``
   * - `ccb_time_base` `length_write` (FRAME_LENGTH)
     - registers, capture
     - ``FRAME_LENGTH at byte offset 2 at 16'h010a read 00187e7e, expected 00120000``
   * - `ccb_time_base` `capture_load` (TIME_COUNT read)
     - capture
     - ``time capture after the start: CAPTURE_POSITION 778, the frame position was 714 in the sampling cycle``
   * - `ccb_partition_regs` `lane_hit`
     - lock, core_reset, apb_reset, registers, target
     - ``lane 0 LANE_CONTROL after a full write at 16'h8000 read 005c5500, expected 00400100`` (registers)
   * - `ccb_time_base` `status_write` (TIME_STATUS)
     - none: it survived, as it does with the bench of `ebafa4f`
     -

The TIME_STATUS fault (`tests/faults/status_clear_any_spine_write.patch`) takes the `sync_error` clear from every
spine write with bit 8 and byte 1's strobe set, and from every cycle in which the bus still holds a clearing write of
TIME_STATUS. Commit `548c2ba` adds to `+test=registers` writes of `PHY_ENABLE` and `TIME_CONTROL` with bit 8 set while
`sync_error` is set, and an off-boundary `frame_sync` after a clearing write with no transfer between, followed by reads
of TIME_STATUS, SYNC_ERRORS and FRAME_NUMBER. With these, `+test=registers` passes on the project's RTL (0 failures,
ends at cycle 105,198) and fails on the fault with 5 failures, of which the first and last are::

    sync_error after a PHY_ENABLE write with bit 8 set at 16'h0104 read 00000001, expected 00000101 (mask ffffffff)
    sync_error set by a frame_sync after a clearing write at 16'h0104 read 00000001, expected 00000101 (mask ffffffff)

The other eight tests pass on it. The fault is a third `[[fault]]` entry (`status_clear_any_spine_write`).

With the checks of `2f047c4`, the same form was planted in four more decodes, read data and partition select, and the
whole bench run on each. Every one is caught:

.. list-table::
   :header-rows: 1

   * - decode
     - tests that fail
     - first failure
   * - `ccb_phy_control` read of PHY_ENABLE
     - registers
     - ``BRIDGE_ID at byte address 3 at 16'h0003 read adefff3c, expected 0ccb0104``
   * - `ccb_phy_control` read of PHY_READY
     - registers
     - ``PHY_ENABLE at 16'h0200 read 00000000, expected a5a53c3c``
   * - `ccb_reg_bus` read of BRIDGE_ID
     - core_reset, apb_reset, registers, delay, capture
     - ``TIME_CONTROL reset at 16'h0100 read 0ccb0104, expected 00000000`` (registers)
   * - `ccb_reg_bus` `south_select` (partition select)
     - all nine
     - ``BRIDGE_ID at 16'h0000 read 00200101, expected 0ccb0104`` (registers)

Final state
-----------

Commit `2f047c4` writes the ten spine-register checks of `+test=registers` as one loop over a table, with the same
writes, order and messages. On that commit:

- `signoff run signoff/kearsarge_ccb.toml --only faults --out build/signoff/s15_faults`: faults passes 8 of 8 items
  in 1,069 s. Each command first passes on a clean copy. On the patched copies `phy_enable_any_spine_write_registers`
  ends with 36 failures, `phy_enable_any_spine_write_core_reset` with 43 and `status_clear_any_spine_write` with 5,
  each printing its `says` text.
- CI (`.ci/run` in a clean clone, empty HOME): 6 of 6 steps pass. The top's bench passes all nine tests, coverage is
  99.1% of lines and 97.9% of branches, and mutants 100% and 85%, as in run 77.
