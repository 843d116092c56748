Sign-off of the rebuilt top
===========================

`signoff run signoff/kearsarge_ccb.toml -j 10` at commit `4f54c4a` on run 73's build, after `make handoff` had
written and read back the views of both levels (47 minutes, beside the flat timing run)::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        13 of 13 items passed, 176 s
    PASS  lvs          ...
    FAIL  electrical   11 of 13 items passed, 838 s
            fail slew/func/SS: 3 pins over; worst u_fabric_bus.g_station_north[29].station_block[47]$_DFF_P_/D 0.3383 ns (at most 0.32), _11047_/A 0.3283 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed, 838 s
            fail hold/func/FF: -0.004028 ns (at least 0), u_partition_e1/fabric_block[205] to u_fabric_bus.g_row[1].g_lane[7].tap_block[7]$_DFF_P_/D; 2 of 13933 endpoints miss, by 0.005519 ns in all
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1390 s
    PASS  routing      6 of 6 items passed, 1935 s
    PASS  faults       5 of 5 items passed, 760 s
    FAIL  record       18 of 20 items passed, 0 s
            fail setup_slack_ns: 0.071168, recorded as 0.013935 (within 0.0188)
            fail wire_length_um: 7.3982e+05, recorded as 7.7886e+05 (within 1.56e+04)
    SIGNOFF FAIL kearsarge_ccb (not signed off): 29 passed; failed: slack, electrical, record; not applicable: frozen, antenna

The `rebuilt` check passed against the abstract renewed from this build (its pins equal release 1.1's, and only the
0.5 um edge ring differs). All five faults fail their tests, the new `free_run_frame_port` among them. The record
check compares with release 1.0.1's row of `kearsarge_ccb`, since the rebuilt top has none of its own yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 67, ECO top)
     - rebuilt top (run 74)
   * - setup slack, worst over modes and corners
     - +14.0 ps
     - +71.2 ps
   * - hold slack at FF
     - +2.1 ps
     - -4.0 ps (2 endpoints)
   * - static IR drop, worst
     - 1.53%
     - 1.53%
   * - power
     - 339.07 mW
     - 338.84 mW
   * - wire length
     - 780,530 um
     - 739,823 um
   * - clock slew at TT
     - 44.0 ps
     - 29.7 ps

Own checks on run 73's build
----------------------------

`make flat-timing` and `make budget-table` (table written to the build folder, not to `doc/budgets.rst`), with the
port delays counted from the top's own reference register:

- func and shift setup at SS +29.9 ps and +749.1 ps; hold at SS +11.3 ps.
- hold at FF -13.5 ps in both modes, TNS -342.6 ps. The flat run, with the partitions' own netlists, sees more
  hold miss than sign-off's Liberty model of the partition (-4.0 ps).
- Budget table, 3 of 9 groups over budget: `lane_*` inputs earliest -20.3 ps against -12, `fabric_*` outputs
  earliest -59.6 ps against -40, `core_reset` latest 483.5 ps against 470. The other six groups are within.

The `lane_*` inputs' early margin and the `fabric_*` outputs' early margin add up to a constant that the balance
cannot change (plan.rst, Clock balance), so the lane inputs need delay at the top. The early input step of the ECO
stage measured in a session that reads both corners, where the SDC picks another reference register than sign-off
does at FF, and its 2,144 RVT swaps did not reach the budget. The fabric outputs' figure comes from tap stations
that the new tree clocks late.
