Top detailed routing, first attempt
===================================

We started detailed routing of the top from its global-route checkpoint (run 11, flow of commit 45aaa9b) with `make top-gds`, four threads, while the partition's second pass held eight. The router's first iteration was slow and its violation count grew as it went::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 1199 violations.
        Completing 30% with 2026 violations.

After about 55 minutes at 30% of the first iteration we stopped it, because at that rate the first iteration alone would have taken three hours and the partition's second pass needed the cores. No route, fill, GDS or extraction came out of it.

The violation count at 30% gives no verdict yet, since the first iteration always leaves many markers for the later ones. What it shows is the run time: the top carries 801,612 um of wire from global route, most of it the 2,208-bit fabric bus climbing the spine and the lane buses crossing the edge strips. The next attempt should run with eight threads on an otherwise idle machine, and the region where the markers gather (`build/kearsarge_ccb/5_2_route.log` holds no places yet) must be read once the first iteration ends.
