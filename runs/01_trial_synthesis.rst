Trial synthesis and the lane count
==================================

We synthesized the full design at its first complete RTL (commit 7c3b767), the partition with `make partition-synth` and the spine with `make top-synth`, both against the SS LVT Liberty with the flow's settings.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - estimate
   * - partition (4 lanes)
     - 20,858
     - 4,562
     - 2,833 um2 cells, 1,124 um2 SRAM
     - 24,500 cells
   * - spine
     - 14,108
     - 5,244
     - 2,087 um2
     - 16,000 cells

Of the partition's cells 3,028 are pass-through buffers from synthesis, which placement removes, so the placed partition holds 18,617 cells before the clock tree and hold repair. The flops split by unit as follows (lane units counted over four lanes): elastic buffer 1,636 (the 128 x 3 flag arrays are 1,536 of them), block lock 584, delay monitor 516, register slice 433, aligner 424, compensator 292, and the partition's port registers 677.

We keep `LANES` at 4. The parameter may range from 3 to 5, but the partition holds one SRAM per lane and the specification fixes four SRAMs per partition, 32 in all, and a 32-lane top. With 4 lanes the partition comes out about 15% under the cell estimate at synthesis, and the outline follows from the measured area rather than from the estimate: 87.264 x 86.400 um at 52.8% utilization, against the plan's first guess of 97 x 97 um. Five lanes would have given about 26,000 cells, nearer the estimate in count, but five SRAMs per partition and 40 lanes.

The die shrinks with the partition, to 289.44 x 336.96 um against the plan's 324 x 413 um, and the far row's tap-to-north hop shortens from about 420 um to about 290 um.
