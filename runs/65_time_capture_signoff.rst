Sign-off of the time capture ECO top on the working build
=========================================================

The ECO of run 59 carried on through both repair passes, the released top's final stage and the stream
(`make capture`, commit `35a3501` with the reroute of `782d0f4`), then
`signoff run signoff/kearsarge_ccb_capture.toml -j 9 --release` and the own checks on the ECO top. The build is
the working build, not a clean checkout, so this is no release.

Repair
------

Extraction of the routed top gave setup +41.4 ps and hold +2.1 ps over the whole top in func, the release's
figures, and the shift session found no endpoint under 5 ps. The first pass split the core reset copy and the
scan enable in front of their 36 new loads, added seven slew buffers on the capture load nets and sized up the
load inverter. Their route::

    reroute: 16 kept nets cross the changed cells on M1 or M2
    reroute: pass 1, 30 nets routed, 0 router violations, 27 checker markers ..., 10 kept nets in conflict
    reroute: pass 2, 40 nets routed, 0 router violations, 22 checker markers ..., 1 kept nets in conflict
    reroute: pass 3, 41 nets routed, 0 router violations, 21 checker markers ..., 0 kept nets in conflict
    reroute: 41 nets rerouted (14 changed, 27 kept nets released), 31517 of 31517 routed nets compared and kept

The second pass, on the new extraction, found nothing to repair. The final stage gives setup +41.4 ps and hold
+2.1 ps again.

Clock arrival shift
-------------------

`make capture-clock-shift` (`build/time_capture/reports/clock_shift.txt`) compares the 80 released registers on
the seven edited leaf nets with the release::

    80 released registers on the edited leaves: largest shift 6.0 ps at SS and 3.1 ps at FF, worst slack of
    their paths 111.9 ps setup and 14.4 ps hold (ECO top)

The largest shifts are on `clknet_leaf_156` (`time_count[9]`, 6.0 ps at SS, 2.9 ps at FF, hold 39.0 ps).

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, equiv, frozen, coverage, bench, placement, rtl, gatesim, crossings, grid,
       mutants, lvs, macros, parasitics, electrical, slack (30 items), corners, power, drc, clocks, constrained,
       exceptions, sdc, ir
     - pass
   * - routing (3,587 s), levels, goals
     - pass
   * - faults (xcheck, SLVT share, capture loaded on every read, capture never loaded)
     - pass, 4 of 4
   * - record
     - ERROR: `runs/signoff.csv has no row for kearsarge_ccb_capture: run once with --record, and commit it`
   * - flat timing (`make flat-timing-capture`)
     - setup +24.1 ps (func, SS), hold +2.1 ps (FF, func and shift); the two reset synchronizer first stages
       bounded by their path delay
   * - budget table
     - 9 of 9 groups within, `lane_*` inputs -11.7 ps against -12 at their earliest (release: -11.4)
   * - scan shift (`make scan-shift-capture`)
     - 17 chains and 42,013 flops load, capture and unload; chain 3 holds the 36 new registers (2,652 flops)
   * - SLVT share
     - 0%
   * - hand-off views (`make handoff-capture`)
     - written and read back; the top's stream holds the partition's stream in all eight placements
   * - patched RTL: four-state check, `+test=radio_frame`
     - pass (radio_frame in 380 s)

The verdict line::

    SIGNOFF FAIL kearsarge_ccb_capture (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

Figures: setup +14.0 ps and hold +2.1 ps worst over modes and corners, IR drop 1.53% (VSS), power 339.07 mW,
`cells_added` 143 (134 of the splice, 9 repair buffers), `cells_removed` 0, `cells_moved` 0, `nets_rerouted`
432 against the goal of 500, wire length 780,530 um. The record check needs a row of this configuration in
`runs/signoff.csv`, which only a run with `--record` writes, so the configuration is not signed off yet. Not
run on this build: `make m6-segments-capture`.
