Sign-off with --record of the time capture ECO top
==================================================

The working build of run 65 (the ECO top of `make capture`, the same databases) went through
`signoff run signoff/kearsarge_ccb_capture.toml --record -j 5` at commit `0cbe61b`. The run writes the main
figures of the new configuration into `runs/signoff.csv`, which run 65 lacked, so that a later run, the release
run included, compares its figures with these.

::

    PASS  frozen       7 of 7 items passed, 178 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  routing      6 of 6 items passed, 3380 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 831 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kearsarge_ccb_capture: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 65 (`--release`)
     - run 66 (`--record`)
   * - setup slack, worst over modes and corners
     - +14.0 ps
     - +14.0 ps
   * - hold slack at FF
     - +2.1 ps
     - +2.1 ps
   * - static IR drop
     - 1.53%
     - 1.53%
   * - power at TT
     - 339.07 mW
     - 339.07 mW
   * - cells added, removed, moved; nets rerouted
     - 143, 0, 0; 432
     - 143, 0, 0; 432
   * - timed endpoints
     - 32,524
     - 32,524

The run used five cores beside the clean release run's partition stage and took 69 minutes, the routing check
(3,380 s) the longest. `record` is not applicable in a `--record` run, so the comparison it makes is first seen in
the release run. `make m6-segments-capture` on the same build gives 2.385% against 3%, as the release did.
`make handoff-reject` and `make handoff-gds-reject`, pointed at the ECO top, fail their checks as they must
(the truncated partition model at line 6225, 84 of 84 `VDD` M9 straps without a pin, 9 via cells that differ under
`ccb_partition`).
