Partition sign-off with the rail-end straps
===========================================

`signoff run signoff/ccb_partition.toml -j 5 --record` ran whole on the layout of run 28 (final database, GDS and
views of `make partition` at commit `5524322`), beside the top's detailed route at nine threads. It took 35
minutes and wrote `runs/signoff.csv`::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 76.915 ps (at most 60), g_lane[1].fabric_block_port[62]$_DFF_P_/CLK; 9 of 4562 pins over
            fail slew/shift/TT: 76.915 ps (at most 60), g_lane[1].fabric_block_port[62]$_DFF_P_/CLK; 9 of 4562 pins over
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.019757 hold_slack_ns=0.004378 power_mw=41.011 ...
    SIGNOFF FAIL ccb_partition (not signed off): 26 passed; failed: clocks

The drop now passes on both rails: VDD 0.246% at lane 1's SRAM and VSS 0.248% at `clkbuf_5_14__f_core_clk_regs`,
against 0.529% and 0.511% for the layouts without the rail-end pairs (runs 25 and 22). Mutants caught 27 of 30
(90%) and 18 of 20 in control logic (90%). The port registers stand within 29.4 ps of the mean arrival at SS
(limit 47.1 ps).

Clock slew
----------

The nine pins over the limit are lane 1's fabric port registers on one leaf net,
`clknet_3_3__leaf_g_lane[1].fabric_port_clk`. Its buffer, `clkbuf_3_3__f_g_lane[1].fabric_port_clk` (BUFx12), stands
at x = 62.2 um, east of lane 1's SRAM, while its registers stand at x = 49.7 to 50.1 um in the gap west of it, so
the leaf wire crosses the macro (8.4 um wide). The clock tree of this build put the buffer there; run 22's layout
met the limit with 58.7 ps. A Vt swap does not mend a wire this long. The mend is an ECO that moves the buffer to
its registers and reroutes its two nets, with the full reroute that every routed ECO costs here (25 minutes or
more, run 28); it was not run in this session, and the two items stand in `signoff/pending`.
