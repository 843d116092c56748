Partition rebuilt from an empty build folder, and its sign-off
==============================================================

The machine's build folder was empty at the start of this run (a replaced machine), so `make partition`, eight
threads, with the partition's files as at commit `c38a27d`, built the partition from synthesis on, with the flow
and configuration of runs 38 and 42 (the ECO stage's file differs only in a release margin that the partition
leaves off). Synthesis to global route took 5 minutes, detailed routing 41 minutes (17 passes to no violation, as
in run 38), and extraction, ECO, final, stream and views 5 minutes: 51 minutes in all::

    [INFO DRT-0199]   Number of violations = 8031.   (then 1266, 803, 156, 115, ... 6, 6, 6, 0)
    router violations: 0
    ECO nets rerouted: 2
    ECO route pass 1: 0 violations

The final database reads as run 38's: setup +21.1 ps, hold +4.7 ps, 25,638 cells, mean clock arrival 239.9 ps at SS
and 139.4 ps at FF, port registers within 15.0 ps of the mean.

Sign-off (run 48)
-----------------

`signoff run signoff/ccb_partition.toml -j 3 --record` on this build, beside the top's rebuild (run 47)::

    SIGNOFF PASS ccb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 29 minutes. Its figures equal run 39's: setup +16.7 ps and hold +4.7 ps worst over modes and corners
(func FF hold 4.745 ps), clock slew 53.8 ps at TT, IR drop 0.248%, power 41.05 mW, wire length 144,799 um with
259,642 vias, mutants 96.7% and 95%, lines 99.6% and branches 98.1%. The flow therefore repeats exactly at its
pinned thread count on a second machine.