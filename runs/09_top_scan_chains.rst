Top scan chains
===============

`make top-scan` stitches the 17 top chains on the placed database, through the partitions' own chains. The RTL ties the partitions' scan inputs low and leaves their scan outputs open, so the stage rewires those pins in the database.

What the stage builds
---------------------

- Chains 0 to 7 run up the west column and 8 to 15 up the east column. Chain c takes chain c mod 8 of every partition in its column, from row 3 to row 0, so each holds four partition chains.
- The spine's 5,388 `core_clk` flops are cut into five bands at the partitions' mid-heights, and each band's flops go to the chains in location order, the west half of a band to the west chains. A chain starts at the south end, meets its partitions in turn, and ends among the north station's flops.
- A `DLLx1_ASAP7_75t_L` lockup latch stands at every entry to and exit from a partition, 128 in all, on `core_clk`. The cell is open while its clock is low, so it is used on the true clock: the bit that a rising edge launches passes only after the falling edge and holds through the next rising edge.
- Chain 16 holds the 93 `apb_clk` flops.
- Each synchronizer's second stage follows its first stage directly (five synchronizers), so no chain ends on a first stage and a first stage feeds only its own second stage.

The chain order is written to `build/kearsarge_ccb/reports/scan_chains.txt` (chain, position, polarity, kind, element) and traced again from the final netlist. A partition chain takes the positions that the partition's own chain report gives it.

Runs
----

The first attempt put second stages wherever the location order fell, and the check stopped::

    Error: scan.tcl, 76 scan: the second stage of u_reset_control.u_core_reset_sync.first_stage$_DFF_P_ is not on its chain

The second stages are now held out of the bands and threaded behind their first stages. The tracer also stopped once where repair had resized a lockup latch to a stronger drive, and now accepts any `DLLx` cell. Repair did not buffer `scan_en` (fanout 5,554 at global route), because the functional constraints hold it at 0. The stage now frees `scan_en` and `test_mode` from case analysis before repair.

.. list-table::
   :header-rows: 1

   * - chains
     - spine flops
     - partition flops
     - length
   * - 0 to 15 (`core_clk`)
     - 5,388
     - 64 chains, 36,496
     - 2,615 to 2,624
   * - 16 (`apb_clk`)
     - 93
     - none
     - 93

Every spine flop is on a chain (the stage fails otherwise). Not checked here: shifting through the chains, which the scan shift simulation does from the chain report.
