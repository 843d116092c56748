Whole sign-off run on the top of run 43
=======================================

`signoff run signoff/kearsarge_ccb.toml --record -j 12`, started at 16:46 UTC on the top of run 43
(`build/kearsarge_ccb` linked to its build folder) and the partition of run 38, with `signoff/pending` holding
the two hold rows that the flow's final extraction and the flat timing run had already shown.

Checks as they ended, from the run's log::

    PASS  lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, grid, mutants
    PASS  macros       7 of 7 items passed      (run 34: FAIL, views older than the partition's ECO)
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed      (run 34: 2 shorts)
    PASS  power        4 of 4 items passed
    PASS  parasitics, electrical (13 of 13; run 34: 175 slew pins and scan_out[16] unbuffered), corners, placement
    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.000744 ns (at least 0), u_fabric_bus.g_row[0].g_lane[7].tap_block[48]$_DFF_P_/QN
                 to u_fabric_bus.g_station_north[19].station_block[48]$_DFF_P_/D; 1 of 13861 endpoints miss
            fail hold/shift/FF: -0.000744 ns, the same path; 1 of 13863 endpoints miss
    PASS  drc          3 of 3 items passed      (run 34: 960 M7.W.2, 2 M4.S.2, 1 V4.S.1-2-3)
            note: the deck ran on 236 of the die's 1178 windows; --seed draws others
    PASS  ir           2 of 2 items passed      (run 34: VDD not computed)
            VDD: worst-case drop 9.05 mV, 1.29 %; VSS: 10.7 mV, 1.53 % (ir/VDD.log, ir/VSS.log)
    PASS  exceptions, clocks (16 of 16), constrained (19 of 19), sdc (23 of 23)

    PASS  routing      6 of 6 items passed      (5,944 s, the run's longest check)
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels, goals (4 of 4), faults
    SIGNOFF FAIL kearsarge_ccb (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

Worst setup slack over modes and corners is +13.9 ps, cell area 4,136.39 um2, power 339.02 mW, wire length
778,864 um (runs/signoff.csv). The run took 1 h 44 min.

The verdict is FAIL, not OPEN, because `signoff/pending` was read when the run started, and the two hold rows
were written to it while the run went on. They now stand there with the figure above, so that the same results
are open items and nothing fails outside them; that has not been shown by a second run.
