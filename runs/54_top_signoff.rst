Whole sign-off run on the top of run 53
=======================================

`signoff run signoff/kearsarge_ccb.toml --record -j 11`, started at 00:33 UTC on the top of run 53 and the
partition of run 46, with the configuration of commit `3924a21`, whose `signoff/pending` is empty (the `drc`
and `routing` rows of run 50 left it in that commit). It ran beside the flat timing, scan shift and SLVT share
runs of run 53 and took 47 minutes::

    PASS  lock, size, structure, design, equiv, placement, bench, rtl, coverage, gatesim, grid, mutants, power,
          lvs, macros, parasitics, electrical (13 of 13), corners (11 of 11), crossings, exceptions, constrained,
          sdc, clocks (16 of 16), levels, goals (4 of 4), faults (2 of 2)
    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 236 of the die's 1178 windows; --seed draws others
            note: 94353 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed      (2,774 s into the run)
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kearsarge_ccb: 30 passed; not applicable: frozen, antenna, rebuilt, record

Figures from its `report.json`, against run 50 on run 47's top (five delay buffers and 131 rerouted nets):

| figure | run 50 | run 54 |
|---|---|---|
| setup, worst over modes and corners | +13.6 ps | +13.9 ps (func, SS) |
| hold at FF, func and shift | +1.8 ps | +2.1 ps |
| `drc` markers judged | 13 (`M2.S.6`, `M3.S.6`, `M5.S.2`) | 0 |
| `routing` markers | 33 in 7 rules | 0 |
| wire length, vias | 778,924 um, 279,976 | 778,864 um, 279,382 |
| power at TT | 339.00 mW | 339.00 mW |
| static IR drop | 1.29% VDD, 1.53% VSS | 1.29% VDD (9.05 mV), 1.53% VSS (10.74 mV) |

The mutants check leaves the same three control survivors as runs 34 to 50 (85% against 70%); coverage is 99.1%
of lines and 97.8% of branches. `make m6-segments` on this run and the partition's run 48 reads 0.602% at the
worst M6 segment (a `VDD` strap of `u_partition_e0`) and 2.385% in all with both levels' own drops, within 3%.

The whole `drc` deck ran on the same 236 windows as in runs 45 and 50; a second draw (`--seed`) was not made on
this top.
