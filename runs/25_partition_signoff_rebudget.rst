Partition sign-off after the rebudget
=====================================

`signoff run signoff/ccb_partition.toml -j 5 --record` ran whole on the layout of run 23, with the port budgets of
the single rebudget (`doc/plan.rst`, Budgets) in `sdc/ccb_partition_func.sdc` and `signoff/ccb_partition.budgets.toml`.
It wrote the first row of `runs/signoff.csv`. Every check passes but ir::

    PASS  slack        36 of 36 items passed
    PASS  sdc          22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: 14521 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.52914 % (at most 0.5), 3.7 mV at clkbuf_sram_2 (36.72, 32.4)
    figures: setup_slack_ns=0.02324 hold_slack_ns=0.002146 power_mw=40.914
    SIGNOFF FAIL ccb_partition (not signed off): 26 passed; failed: ir

VSS now passes. Hold at FF fell from 8.7 ps (run 22) to 2.1 ps, because the moved clock buffers shifted some
arrivals and the ECO stage repairs before it moves. The new minimum budgets leave the partition its own hold
slack on every port group, which we had checked against the routed partition before the change (fabric 51 ps,
register outputs 46 ps, scan outputs 89 ps and lane inputs 14 ps against a minimum of 0).

The flat timing run on this partition's views, with the top at global route, gives setup +24.6 ps at SS and hold
+0.4 ps at FF in func, and every port group within the new budgets. In shift it misses hold by 44.8 ps at SS and
28.0 ps at FF on `core_rst_n` into `u_reset_control.u_core_reset_sync.first_stage`, which the top's own shift
analysis also finds (-41.6 ps at global route).
