Release 1.0: make signoff from a clean checkout, with --release at both levels
==============================================================================

A fresh `git clone` of commit `481e649`, its `build` a link to an empty folder, then::

    make signoff SIGNOFF_FLAGS=--release

started at 01:21 UTC on a machine with 15 cores and 48 GB. `make signoff` runs its steps in four groups
(`scripts/run_steps.sh`); its log::

    PASS partition (2718 s)
    PASS top (7312 s)                   beside it: signoff-partition, scan-shift-partition,
    PASS signoff-partition (7312 s)       slvt-share-partition, xcheck (the group's time is the top's)
    PASS scan-shift-partition (7312 s)
    PASS slvt-share-partition (7312 s)
    PASS xcheck (7312 s)
    PASS signoff-top (3269 s)           beside it: scan-shift-top, flat-timing, slvt-share-top
    PASS scan-shift-top (3269 s)
    PASS flat-timing (3269 s)
    PASS slvt-share-top (3269 s)
    PASS m6-segments (19 s)
    PASS budget-table (19 s)
    PASS handoff (325 s)

The two sign-off runs::

    signoff run signoff/ccb_partition.toml -j 3 --release
    ...
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ccb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kearsarge_ccb.toml -j 10 --release
    ...
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS kearsarge_ccb: 31 passed; not applicable: frozen, antenna, rebuilt

The `record` check holds each run's main figures to `runs/signoff.csv` (runs 48 and 54) within 2%, and both
pass. The build repeats the working builds exactly: the partition's final database, LEF and Liberty views have
the checksums of run 46, and the top's routed database, final netlist and DEF those of run 53, so every figure
of runs 46, 48, 53 and 54 stands for the release. From the release build:

| figure | partition | top |
|---|---|---|
| setup slack, worst over modes and corners (sign-off) | +16.7 ps | +13.9 ps |
| hold slack at FF (sign-off) | +4.7 ps | +2.1 ps |
| power at TT (sign-off) | 41.05 mW | 339.0 mW |
| wire length (sign-off) | 144,799 um | 778,864 um |
| flat timing, func and shift | setup +23.8 ps at SS, hold +2.1 ps at FF | |
| M6 drop between the top's stacks | 0.602% worst segment, 2.385% in all with both levels' own drops | |
| scan shift | 8 chains, 4,562 flops pass | 17 chains, 41,977 flops pass |
| SLVT share | 0% | 0% |

`make budget-table` rewrote `doc/budgets.rst` as committed (the clone's working tree was clean afterwards):
every group within. The whole run took 3 h 47 min (01:21 to 05:08 UTC); the top's detailed route repeated run 47's 23
passes to 0 violations.
