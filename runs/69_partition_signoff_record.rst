Partition sign-off with --record after the fold
===============================================

The partition's sign-off bench runs the top testbench on the spine's RTL (the partition is tested through the
level above), so the fold of the time capture change (run 68) changes what its bench and mutants read, though not
the partition's own RTL, flow or databases. `make partition` found every stage of the working build up to date,
and `make partition-released` found the database, netlist and date-masked stream equal to release 1.0.1's.

`signoff run signoff/ccb_partition.toml --record -j 3` at commit `a723f9a` (about 28 minutes)::

    PASS  bench        11 of 11 items passed, 606 s
    PASS  mutants      ... 1686 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 17 figures it wrote are equal to the partition's earlier row, so `runs/signoff.csv` did not change: setup
+16.7 ps, hold +4.7 ps, 20,854 synthesized cells, 7,539.6 um2, power 41.046 mW, latency 11 cycles.
