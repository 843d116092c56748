Release 1.1: make signoff from a clean checkout, with the time capture ECO
=========================================================================

A fresh `git clone` of commit `c1e362f`, its `build` a link to an empty folder, then::

    make signoff SIGNOFF_FLAGS=--release

started at 22:57 UTC on a machine with 15 cores and 48 GB. For its first 69 minutes run 66 (`--record` on the
working build, five cores) ran beside it. At 00:05, while the top was in detailed routing, the clone was moved
forward to `f63ce3a`, which adds only the record of run 66 and its 18 rows in `runs/signoff.csv`. No build input
changed, and the release's `record` check compares its figures with those rows. `make signoff`'s log::

    PASS partition (3112 s)
    PASS top (8254 s)                   beside it: signoff-partition, scan-shift-partition,
    PASS signoff-partition (8254 s)       slvt-share-partition, capture-checks
    PASS scan-shift-partition (8254 s)
    PASS slvt-share-partition (8254 s)
    PASS capture-checks (8254 s)
    PASS capture (2387 s)
    PASS signoff-capture (3838 s)       beside it: scan-shift-capture, flat-timing-capture, slvt-share-capture
    PASS scan-shift-capture (3838 s)
    PASS flat-timing-capture (3838 s)
    PASS slvt-share-capture (3838 s)
    PASS m6-segments-capture (18 s)
    PASS budget-table-capture (18 s)
    PASS handoff-capture (283 s)
    signoff: 14 passed, 0 failed

The whole run took 4 h 58 min and ended at 03:55 UTC. The top's detailed route reached 0 violations in 23 passes.

Two faults of `make signoff` were found before this run, by reading the make rules against a clean build, and
fixed in `c1e362f`. `make capture` did not build the patched synthesis that the ECO's sign-off reads as its
netlist, and the four-state check and the long bench run, two makes side by side, would both have written the
patched source copy at once. The first clone, at `0cbe61b`, was stopped after a few minutes and removed.

ECO stages
----------

The rebuilt top's routed database has release 1.0.1's checksum::

    build/kearsarge_ccb/6_final.odb: OK

The stages give the figures of runs 59 and 65::

    splice: 134 cells added, 220 nets new or changed
    place: 36 new registers in the chain ahead of u_time_base.frame_length\[2\]$_SDFFE_PP0P_
    reroute: pass 3, 419 nets routed, 0 router violations, 21 checker markers ..., 0 kept nets in conflict
    reroute: 419 nets rerouted (231 changed, 188 kept nets released), 31098 of 31098 kept routed nets compared
      and unchanged, 0 router violations, 887 s
    reroute: 41 nets rerouted (14 changed, 27 kept nets released) ...
    80 released registers on the edited leaves: largest shift 6.0 ps at SS and 3.1 ps at FF, worst slack of
      their paths 111.9 ps setup and 14.4 ps hold (ECO top)

The end line now counts only the kept nets that it compares (31,098); run 59's count of 31,383 included the
rerouted nets. The repair stages, the final database, the netlist and the patched synthesis have the checksums
of the working build that runs 65 and 66 signed off. The SPEF differs only in its date line.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - `signoff run signoff/ccb_partition.toml --release`
     - SIGNOFF PASS, 29 passed, record 19 of 19; setup +16.7 ps, hold +4.7 ps, IR 0.248%
   * - `signoff run signoff/kearsarge_ccb_capture.toml --release`
     - SIGNOFF PASS, 32 passed (not applicable: antenna, rebuilt); frozen 7 of 7, goals 8 of 8, faults 4 of 4,
       record 20 of 20; setup +14.0 ps, hold +2.1 ps, IR 1.53%, power 339.07 mW, cells added 143, nets
       rerouted 432
   * - flat timing on the ECO top
     - setup +24.1 ps (func, SS), hold +2.1 ps (FF, func and shift)
   * - budget table
     - 9 groups, 0 over budget; `doc/budgets.rst` as committed
   * - scan shift
     - partition 8 chains and 4,562 flops; ECO top 17 chains and 42,013 flops, chain 3 of 2,652 the longest
   * - SLVT share
     - 0% at both levels
   * - four-state check and `+test=radio_frame` on the patched RTL
     - pass, the long run in 297 s
   * - M6 segments
     - 2.385% against 3%
   * - hand-off views of the ECO top
     - written and read back, 166 cells in the top's stream, the 96 under `ccb_partition` equal to the
       partition's stream in all eight placements

Not checked here: the released top alone (`make signoff-top`) was not signed off in this run, because release 1.1
ships the ECO top; run 57 signed off the same database. `make handoff-reject` and `make handoff-gds-reject` ran on
the working build (run 66), not in this run.
