Release 1.0.1: make signoff from a clean checkout, with --release at both levels
================================================================================

A fresh `git clone` of commit `b19df6a`, its `build` a link to an empty folder, then::

    make signoff SIGNOFF_FLAGS=--release

started at 10:11 UTC on a machine with 15 cores and 48 GB, with the CI run of the same commit beside it for its
first 13 minutes. The commit holds the hand-off corrections of run 56: the top abstract's M9 supply pins and
their check, the top stream's own via cell names, the named unconstrained endpoints of flat timing, and the bench's
long run `+test=radio_frame` as a step of `make signoff`. `make signoff`'s log::

    PASS partition (3378 s)
    PASS top (7402 s)                   beside it: signoff-partition, scan-shift-partition,
    PASS signoff-partition (7402 s)       slvt-share-partition, xcheck, radio-frame
    PASS scan-shift-partition (7402 s)
    PASS slvt-share-partition (7402 s)
    PASS xcheck (7402 s)
    PASS radio-frame (7402 s)
    PASS signoff-top (2569 s)           beside it: scan-shift-top, flat-timing, slvt-share-top
    PASS scan-shift-top (2569 s)
    PASS flat-timing (2569 s)
    PASS slvt-share-top (2569 s)
    PASS m6-segments (14 s)
    PASS budget-table (14 s)
    PASS handoff (238 s)
    signoff: 14 passed, 0 failed

The two sign-off runs::

    SIGNOFF PASS ccb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kearsarge_ccb: 31 passed; not applicable: frozen, antenna, rebuilt

and from the top's run::

    PASS  lvs          7 of 7 items passed, 391 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  slack        30 of 30 items passed, 1258 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 2557 s
    PASS  record       20 of 20 items passed, 0 s

The whole run took 3 h 47 min (10:11 to 13:58 UTC). The top's detailed route reached 0 violations in 23 passes.

Against release 1.0
-------------------

No routed database changed. Against the release 1.0 build (run 55):

| file | checksum |
|---|---|
| partition `6_final.odb`, views `ccb_partition.lef`, `.v`, `_fast.lib` | equal |
| partition `6_final.gds` | equal but for the date records |
| top `5_2_route.odb`, `6_final.odb`, `6_final.v`, `6_final.def` | equal |
| top `6_final.spef` | equal but for its `*DATE` line |
| top `6_final.gds` | changed: 18,347,796 records against 18,347,769 |

The top's stream changed as intended. Its DEF via cells are named `VIA_kearsarge_ccb_*`, so the nine via cells
that the top shared with the partition's stream by name now stand once for each (166 cells against 157). The
stream equals run 56's but for the date records, and sign-off's drc and lvs pass on it in this run.

Figures
-------

| figure | partition | top |
|---|---|---|
| setup slack, worst over modes and corners (sign-off) | +16.7 ps | +13.9 ps |
| hold slack at FF (sign-off) | +4.7 ps | +2.1 ps |
| static IR drop, VDD and VSS (sign-off) | 0.246%, 0.248% | 1.293%, 1.535% |
| clock slew at TT (sign-off) | 53.8 ps | 44.0 ps |
| power at TT (sign-off) | 41.05 mW | 339.0 mW |
| wire length (sign-off) | 144,799 um | 778,864 um |
| mutants, all and control (sign-off) | 96.7%, 95% | 100%, 85% |
| coverage, lines and branches (sign-off) | 99.6%, 98.1% | 99.1%, 97.8% |
| flat timing, func and shift | setup +23.8 ps at SS, hold +2.1 ps at FF | |
| unconstrained endpoints in flat timing | the two reset synchronizer first stages in func, bounded by their ports' path delay | |
| M6 drop between the top's stacks | 0.602% worst segment, 2.385% in all with both levels' own drops | |
| scan shift | 8 chains, 4,562 flops pass | 17 chains, 41,977 flops pass |
| SLVT share | 0% | 0% |
| `+test=radio_frame` on the RTL | pass, 276 s | |
| hand-off read-back | pass | pass, 84 and 59 M9 supply pins, 1,710 feed points on pins |

The bench gives a latency of 11 cycles on every lane (13 at +100 ppm) and 0.346955 blocks per cycle per lane.
`make budget-table` rewrote `doc/budgets.rst` as committed (the clone's working tree was clean afterwards), with
every group within. The rejected inputs of the new checks (`handoff-reject`, `handoff-gds-reject`, `flat-reject`,
`radio-frame-reject`) are not steps of `make signoff`; they ran in run 56.
