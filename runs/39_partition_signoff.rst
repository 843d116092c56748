Partition sign-off on the rebuilt partition: SIGNOFF PASS
==========================================================

`signoff run signoff/ccb_partition.toml -j 4 --record` on the partition of run 38, with the configuration and
bench of commit `46c0958` (the partition's two clock slew rows removed from `signoff/pending`). A first run on
the same build, with the rows still listed, failed only on them (`nothing fails under the pending row ...:
remove the row`); it was stopped after its clock check and started again without them.

::

    PASS  clocks       10 of 10 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 2582 s
    SIGNOFF PASS ccb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - this run
   * - verdict
     - OPEN (clock slew pending)
     - PASS
   * - clock slew at TT
     - 76.9 ps on 9 pins (limit 60)
     - 53.8 ps at worst, 0 of 4,562 pins over
   * - setup and hold slack, worst over modes and corners
     - +19.8 and +4.4 ps
     - +16.7 and +4.7 ps
   * - static IR drop, VDD and VSS
     - 0.246% and 0.248%
     - 0.246% and 0.248%
   * - power at TT
     - 
     - 41.05 mW
   * - die area
     - 7,539.6 um2
     - 7,539.6 um2 (goal at most 7,540)
   * - mutants, all and control
     - 90% and 90%
     - 96.7% and 95% (survivors 3 and 102)
   * - coverage, lines and branches
     - 
     - 99.6% and 98.1%

The two surviving mutants are `reg_addr_port[4]` stuck at 0, which the top bench cannot reach, and `!read_next`
stuck at 1 in the rate compensation's send, which `doc/plan.rst` (Verification) argues is equivalent. The DRC
deck ran on 36 of the die's 81 windows, as sign-off draws them.
