Whole sign-off run on the top of run 47
=======================================

`signoff run signoff/kearsarge_ccb.toml --record -j 12`, started at 22:25 UTC on the top of run 47 (stream of
commit `9dbcdcc`) and the partition of run 46, with the configuration of commit `c89d0a0`, whose
`signoff/pending` no longer held the top's hold rows. It took 37 minutes::

    PASS  lock, size, structure, design, equiv, bench, grid, gatesim, coverage, rtl, lvs, placement, crossings,
          macros, mutants, power, electrical, parasitics, corners
    PASS  slack        30 of 30 items passed
    FAIL  drc          3 of 6 items passed
            fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (201.23, 340.07) ...
            fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (196.41, 342.46) ...
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (208.24, 347.92) ...
            note: the deck ran on 236 of the die's 1178 windows; --seed draws others
    PASS  ir           2 of 2 items passed      (VDD 1.29%, VSS 1.53%)
    PASS  clocks, exceptions, constrained, sdc
    FAIL  routing      5 of 12 items passed
            fail rules/Corner_Spacing/M2: 3, rules/Corner_Spacing/M3: 9, rules/Corner_Spacing/M4: 7,
                 rules/Lef58EolKeepOut/M4: 6, rules/Lef58EolKeepOut/M5: 6, rules/Lef58SpacingEndOfLine/M4: 1,
                 rules/Lef58SpacingEndOfLine/M5: 1
    PASS  levels, goals, faults
    SIGNOFF FAIL kearsarge_ccb (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, record

Hold at FF is +1.8 ps in func and shift (run 45: -0.744 ps), setup +13.6 ps worst over modes and corners, power
339.00 mW at TT, wire length 778,924 um with 279,976 vias, clock slew 44.0 ps, mutants 100% and 85%, lines 99.1%
and branches 97.8% (`runs/signoff.csv`). `make m6-segments` on this run and run 48 reads 0.602% at the worst M6
segment and 2.385% in all with both levels' own drops, within 3%.

Every marker of `drc` and `routing` lies at x 193 to 208 um, y 340 to 366 um, the north fabric station's box
where run 47's ECO put its five delay buffers and rerouted 131 nets, and where the detailed route had most of
its markers from pass 8 to 16. Of the 13 `drc` markers, 8 lie between a net whose wire the ECO changed and one it
held, 2 between two changed wires, and 3 between two nets whose wires are the same as in the routed database before the ECO (for example
`partition_block[1138]` and `partition_block[1160]` on M3 at (206.44, 340.39) um), read by comparing the wires of
the nets at each marker in `5_2_route.odb` and `5_3_eco.odb`. Run 45, on run 43's top with the same detailed
route and Vt swaps only, passed both checks; whether its drawn windows and tiles covered this box is not known.
The ECO's router reported no violation: it sees the held wires as special wiring, and it seems not to hold new
wires to corner and end-of-line rules against such wiring.

The `drc` and `routing` rows went into `signoff/pending` after this run.

A second draw of the deck's windows, `signoff run ... --only drc --seed 2` with its own output folder (37
minutes at three cores), found the same markers in the same box (9 `M3.S.6` here) and 2 `M4.S.2` at
(207.40, 340.72) um, where the router's own check had its end-of-line markers; none outside the box.
`M4.S.2` is in `signoff/pending` as well.
