Partition sign-off on the rebuilt layout
========================================

`signoff run signoff/ccb_partition.toml -j 5 --record` ran whole on the partition of run 32 as used (routed
database of commit `f7968a2`'s first stages, ECO, final, stream and views of commit `d367ae8`), beside the top's
detailed route at eight threads. It took 36 minutes. Every figure it wrote to `runs/signoff.csv` equals run 30's,
so the rebuilt layout is the layout of run 28::

    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 76.915 ps (at most 60), g_lane[1].fabric_block_port[62]$_DFF_P_/CLK; 9 of 4562 pins over
            fail slew/shift/TT: 76.915 ps (at most 60), g_lane[1].fabric_block_port[62]$_DFF_P_/CLK; 9 of 4562 pins over
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.246 % (at most 0.5), 1.72 mV at g_lane[1].u_lane.u_buffer.u_sram.u_macro
            drop/VSS: 0.24771 % (at most 0.5), 1.73 mV at clkbuf_5_14__f_core_clk_regs
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
    SIGNOFF OPEN ccb_partition (not signed off): 26 passed; open: clocks

The clock slew is the only item not met; its two rows stand in `signoff/pending`, and the top's `levels` check,
which needs a partition run that says PASS, cannot pass while they do. Port skew to the mean is 29.4 ps at SS
against 47.05 ps.
