Top detailed routing, second attempt
====================================

We routed the top of run 21 with `make top-route` at ten threads, on a machine that also ran the partition's ECO
and sign-off (four to five threads). The first iteration took 107 minutes and left 8,116 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 50% with 2816 violations.
        Completing 90% with 5653 violations.
    [INFO DRT-0199]   Number of violations = 8116.
    [INFO DRT-0267] cpu time = 16:51:12, elapsed time = 01:47:03, memory = 19500.81 (MB), peak = 22199.30 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 8116 violations.
        elapsed time = 00:18:36, memory = 21514.10 (MB).

The second iteration ran slower than the first, so the route would have needed several more hours, and we
stopped it. No routed database came out of it.

Cause
-----

The partition routes 25,600 cells in 96 minutes (run 14), and the top's spine and edge strips hold about six times
the partition's row area, with the same M1 and M2 rails and V1 arrays in every row (4.9 million V1 shapes). The
router's time follows that area more than the top's 24,135 cells, and the spine is only about 8% used, because its
width is set by the 2,208 fabric pins on the north edge. The markers of the first iteration were not written, since
the router writes its report only at its end. A separate run of the first iteration alone with `-droute_end_iter 1`
was started to place them, and stopped after 64 minutes to give its cores to the partition's ECO, so where the
markers lie is still unknown.

The next pass should take the top's rows and rails out of the spine where no cell stands, and write the router's
report after every iteration.
