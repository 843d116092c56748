Partition under the release bars
================================

`signoff run signoff/ccb_partition.toml --release -j 3` on the partition of run 38, with the configuration of
commit `57b5463`, its output in a folder of its own. The release bars allow no open item, so this run shows
that nothing of the partition rests on `signoff/pending` any more::

    PASS  mutants      2 of 2 items passed, 3400 s
    SIGNOFF PASS ccb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 39's (setup +16.7 ps and hold +4.7 ps worst over modes and corners, power 41.05 mW at
TT, mutants 96.7% and 95%). The run took 57 minutes at three cores beside the top's detailed route.

This is the partition's half of a release. The release itself needs one `make signoff` from a clean checkout
and `--release` passing at the top as well, which has not been run.
