Top rebuilt from an empty build folder, with delay buffers after routing
=======================================================================

`make top` from synthesis on run 46's partition views, at commit `19b9dd9` for every stage up to detailed
routing (eight threads, twelve for detailed route and ECO; the flow of run 43, with the delay-buffer procedure
moved to its own file), and the ECO stage of commit `944f2a6`. The stream was written again at commit `9dbcdcc`
(`make top-gds`).

Up to detailed routing
----------------------

Synthesis to global route took 12 minutes, and every figure repeats run 43's: the tree's balance (partitions
+19.5 ps against the spine at SS and +22.3 ps at FF, 4 balance buffers), global route setup +33.8 ps and hold
+2.3 ps with no overflow, 27,161 spine cells. Detailed routing took 1 h 50 min at twelve threads on a machine that
ran little else, with run 43's count in every pass::

    9131 3354 2349 669 482 404 347 268 219 217 189 178 111 50 31 22 22 32 12 9 8 8 0
    router violations: 0

ECO
---

The extracted route had setup +41.4 ps and hold -8.6 ps (TNS -115.7 ps), as in run 43. The ECO stage, now in
`hold` mode by default, ran in 7 minutes::

    hold by Vt: 48 registers swapped
    early inputs: 995 partition pins within 3.0 ps of their group's earliest arrival; worst -2.8 ps at u_partition_w2/time_count[6]
    early inputs by Vt: 982 drivers swapped to RVT
    early inputs: 3 partition pins within 0.0 ps of their group's earliest arrival; worst -2.8 ps at u_partition_w2/time_count[6]
    shift hold buffers (eco_func_hold): 5
    shift hold buffers (eco_shift_hold): 0
    ECO nets rerouted: 10
    ECO nets released near changed cells: 121 within 0.5 um
    ECO nets held: 31257, with 510857 shapes as fixed special wiring
    [INFO DRT-0199]   Number of violations = 358.   (then 77, 82, 6, 5, 5, 0)
    ECO route pass 1: 0 violations

The five delay buffers stand in front of the north station endpoints that the Vt swaps left under 2 ps
(`g_station_north[19].station_block[48]`, at -0.7 ps, and four at 1.2 to 1.9 ps). The three `time_count` pins
left by the early-input swaps are an estimate of this stage only: the flat timing run puts the `time_*` group's
earliest arrival 8.0 ps after the partitions' mean, 8 ps inside its minimum.

Final, flat timing and budgets
------------------------------

The final extraction reads setup +41.4 ps at SS and hold +1.8 ps at FF (run 43: -0.7 ps). `make flat-timing`
on the final views of both levels (runs 46 and 47) reads setup +23.8 ps at SS and hold +1.8 ps at FF in func,
+755.3 and +21.1 ps (SS) and +844.3 and +1.8 ps (FF) in shift, with no unannotated net. `make budget-table`
finds every group within its budget (`doc/budgets.rst`): `lane_*` inputs now come at -11.4 ps at their earliest
against a minimum of -12 (run 43: -13.3 ps), their latest at 459.4 ps against 480. The port buffers' swap to RVT
moved the early lane figure by 1.9 ps.

Own checks on this build: `make scan-shift-top` passes on 17 chains and 41,977 flops, and `make slvt-share-top`
reads 0% SLVT.

Stream
------

The stream of `make top` read the kit's GDS and the partition's GDS into one layout, so every kit cell that the
partition uses was merged twice. `flow/top/spine_cells.py` now writes, for each build, the kit's cells less the
81 that the partition's stream brings, and the top's stream reads that file and the partition's stream
(186.8 MB against 187.5 MB).
