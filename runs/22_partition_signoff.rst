Partition sign-off on the second pass
=====================================

With the second pass (run 14) as the hand-off partition, the first pass's pending rows were removed and
`signoff run signoff/ccb_partition.toml -j 4` ran whole on it. Every check that the first pass had failed now
passes, DRC included, and two checks fail::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 14478 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.50771 % (at most 0.5), 3.55 mV at clkbuf_5_26__f_core_clk_regs (62.64, 75.6)
            fail drop/VSS: 0.511 % (at most 0.5), 3.58 mV at clkbuf_sram_3 (51.084, 32.13)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ccb_partition: run once with --record, and commit it

The M4.S.2 markers of the first pass are gone with the shorter pins. The `record` check needs a committed row of
figures, which a run with `--record` writes.

Drop beside the SRAMs
---------------------

The drop had been 0.49% (VDD) and 0.46% (VSS) in the first pass. The second pass added four SRAM leaf buffers and
moved clock buffers about, and the worst cells are now clock buffers at the ends of the M1 and M2 rails beside an
SRAM's halo. The rails there stop at the halo, so the stretch between the macro and the first M5 strap pair is fed
from one side only. The worst VDD node lies 2.5 um from the strap at x = 65.1 um, the worst VSS node 2.2 um from the
strap at x = 48.9 um::

    clkbuf_5_26__f_core_clk_regs,VDD,M1,62.6400,75.6000,0.696446
    clkbuf_5_16__f_core_clk_regs,VDD,M1,62.6400,18.3600,0.696495
    clkbuf_sram_2,VDD,M1,36.4500,32.4000,0.696585
    clkbuf_sram_3,VSS,M1,51.0840,32.1300,0.003577

Only six VDD nodes and three VSS nodes are over 0.5%, all in such stretches. The ECO stage now moves every clock
buffer in the far half of a stretch to its strap (run 23), which needs no other change to the routed partition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +21.6 ps
   * - hold slack, func, FF
     - +8.7 ps
   * - clock slew, worst
     - 58.7 ps
   * - port register skew to the mean
     - 33.8 ps
   * - power (workload, TT)
     - 40.9 mW, of which 30.7 mW in the four SRAMs
   * - wire
     - 145,029 um
   * - mutants
     - 90%, 90% in control logic
