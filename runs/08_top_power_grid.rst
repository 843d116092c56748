Top power grid with M8
======================

The top grid had stopped in pdngen as soon as M8 straps were added. We ran `make top-pdn` on a provisional partition abstract of the current outline (87.264 x 86.400 um, taken from the placed partition), on a die of 304.992 x 371.520 um.

Cause
-----

ASAP7's M6 and M8 both run horizontally. The first M8 straps ran in the channels between rows, one of each net, and the VSS strap there lay right over a VDD strap of the spine's M6 grid::

    [WARNING PDN-0178] Remaining channel (0.0000, 81.3690) - (289.4400, 92.8410) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The stack from an M9 VDD strap down to that M6 strap needs a VDD landing on M8, which a VSS strap cannot give, so those M6 pieces had no connection above and pdngen tried to patch the channel with straps of its own that do not fit. Moving the M8 straps into the gaps between the M6 pairs, still across the whole die, cleared the rows but left each 5 um edge strip as a channel for VDD::

    [WARNING PDN-0178] Remaining channel (0.0000, 0.4830) - (5.0400, 367.9710) on M6 for nets: VDD
    [WARNING PDN-0178] Remaining channel (299.9520, 0.4830) - (304.9920, 367.9710) on M6 for nets: VDD

Fix
---

- M8 now belongs to the partitions' macro grid, so it covers the partitions only and is placed from each copy's own origin. Its straps are 1.6 um wide, one net to a gap in turn, centred in the gaps between the partition's M6 supply pairs, which the script reads from the abstract (pairs of 0.672 um every 5.4 um). Each strap is 1.56 um clear of the pairs, so no M8 strap covers a stack.
- The M9-to-M6 stacks are one `add_pdn_connect` from M6 to M9, in the top grid for the spine's M6 and in the partition grid for the partition pins, and M8 joins M9 by its own connect. Both use a cut pitch of 0.114 um.
- The extra M9 straps over the SRAM pairs are 1.2 um wide instead of 1.6. At a quarter pitch (2.5 um) the 1.6 um straps stood 0.9 um apart, under the 1.0 um that M9 needs beside a wire over 1 um wide.
- The core stops one row short of the north and south die edges. With the core on the die edge the bottom rail's vias fell outside the die, were removed (PDN-0195), and `check_power_grid` found the spine's bottom VSS rail open (PSM-0069).

Result
------

`pdngen` completes, and `check_power_grid` reports every shape connected on both nets. The bump feed points were written again for the new die (`make top-bumps`: 780 VDD and 768 VSS points).

.. list-table::
   :header-rows: 1

   * - net
     - V6 arrays
     - V7 arrays
     - V8 arrays
   * - VDD
     - 2,208
     - 2,208
     - 2,784
   * - VSS
     - 2,395
     - 2,395
     - 2,971

Not checked in this run: the grid's DRC (done at sign-off on the final GDS) and static IR drop, which needs the partition's own power figures.
