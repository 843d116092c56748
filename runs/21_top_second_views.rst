Top on the second pass's partition views
========================================

The partition's second pass (run 14) became the hand-off partition, so its views replaced the first pass's in the
default build folder, and the top was rebuilt from its floorplan on them with `make top-global-route` (eight threads,
flow of this commit). The partition's abstract differs only in its pin lengths (0.192 um for 0.240 um), and its
Liberty in the clock insertion delay that the SRAMs' own leaf buffers brought.

Every stage ran clean and came out close to run 11:

.. list-table::
   :header-rows: 1

   * - stage
     - run 11 (first pass views)
     - this run
   * - clock tree, setup WNS (SS)
     - +34.4 ps
     - +32.6 ps
   * - clock tree, hold WNS (FF)
     - +5.0 ps
     - +5.0 ps
   * - global route, setup WNS (SS)
     - +9.8 ps
     - +9.0 ps
   * - global route, hold WNS (FF)
     - +5.0 ps
     - +5.0 ps
   * - global route wire
     - 801,612 um
     - 797,780 um
   * - spine cells
     - 24,147
     - 24,135

The 17 chains again hold all 5,481 spine flops and the 36,496 partition flops. Global routing had no overflow on
any layer (M3 33%, M5 16%, M6 0.9%, M7 2.0%). The slack figures are estimates from global-route parasitics.

Power grid
----------

The feed points were written again from this grid (`make top-bumps`): 753 on VDD and 768 on VSS. Reading the grid
for them showed a fault of the grid script. The extra M9 straps that were meant to halve the M9 pitch over the
SRAM columns are not there. pdngen put the VDD ones as 26 slivers of 0.4 um along the die's west and east edges
(x = 0.08 to 0.64 um and 300.0 to 300.6 um), and the VSS ones not at all. Some feed points lie on those slivers. The
M6 check of run 24 measures what the missing straps cost, and the script stays as it is for this pass, because a
change to the grid reruns the top from its placement.
