Held-wire reroute in checked passes, on the time capture trial
==============================================================

`capture_reroute` (`eco/time_capture/reroute.tcl`) routes the nets of the changed cells with every other wire
held as special wiring, as `eco_reroute` does, and reuses its procedures (`hold_wires`, `release_wires`,
`clear_access_points`). It mends the two causes found in run 60:

- The access points are cleared and `pin_access` runs before each route and each check, so that the router
  reads the database afresh and a net released after a pass is an ordinary net to it.
- After each pass the held wires are attached again, and the router's checker (`drt::check_drc`) runs over the
  rerouted nets' guides, grown by 1 um, with every wire a routed wire of its net, as sign-off runs it. Kept nets
  that a marker names together with a rerouted net or a changed cell are released into the next pass, as are
  kept nets that the route's own violations name. The loop ends when no such net is left.

At the end every kept wire is compared word for word (opcodes and data of its `dbWire`, patches included) with
the wire before the reroute, and the proc fails on a changed wire or on a violation left.

Trial
-----

The trial edit of run 60 (108 cells, 188 changed nets) on a copy of release 1.0.1's `6_final.odb`, six
threads, with the incremental global route of the edit ended before the first pass::

    reroute: pass 1, 188 nets routed, 1 router violations, 116 checker markers in {111860 1280 137800 24370}, 38 kept nets in conflict
    reroute: pass 2, 226 nets routed, 0 router violations, 37 checker markers in {109010 -1000 137800 66550}, 12 kept nets in conflict
    reroute: pass 3, 238 nets routed, 0 router violations, 34 checker markers in {93620 -1000 150340 66550}, 5 kept nets in conflict
    reroute: pass 4, 243 nets routed, 0 router violations, 30 checker markers in {93620 -1000 150340 66550}, 1 kept nets in conflict
    reroute: pass 5, 244 nets routed, 0 router violations, 29 checker markers in {93620 -1000 150340 66550}, 0 kept nets in conflict
    reroute: 244 nets rerouted (188 changed, 56 kept nets released), 31247 of 31247 kept wires unchanged, 0 router violations, 2161 s

The first pass's checker found 22 shorts and 24 end-of-line keep-out markers between kept M2 wires and the new
cells, which no pass of the router sees, since both are fixed to it, besides the corner spacing and end-of-line
markers against kept wires. The 29 markers left after the last pass each name one net only, at the checker's
tile edges; sign-off, which checks at three tile sizes, found none of them. A separate dump of every wire before
and after the reroute, in the trial script, found 136 existing wires changed, all of them among the 244
rerouted nets.

.. list-table::
   :header-rows: 1

   * - reroute
     - nets rerouted
     - router
     - sign-off routing
     - sign-off drc
     - time (six threads)
   * - `eco_reroute`, release margin 0.5 um (run 60)
     - 546 (188 changed, 358 released)
     - 0 violations
     - FAIL: Corner_Spacing M2 12, M3 14, Lef58EolKeepOut M3 6, Lef58SpacingEndOfLine M3 2
     - FAIL: M2.S.6 10, M3.S.6 14
     - 369 s
   * - `eco_reroute`, no margin (run 60)
     - stopped in pass 2
     - DRT-0053
     - not run
     - not run
     - 359 s
   * - checked passes (this run)
     - 244 (188 changed, 56 released)
     - 0 violations
     - PASS, 6 of 6 items
     - PASS, 3 of 3 items, in three draws
     - 2161 s

The `drc` check draws 236 of the die's 1178 windows of 10 um. Of the 21 windows that hold a rerouted wire, the
default draw took 18. The other three, at (108, 29), (118, 59) and (138, 20) um, were judged in two more draws,
`--seed 21` and `--seed 31`, which also passed. We found the draws with the sign-off package's own window
choice, run on the trial's shapes, and confirmed them from the window streams that each run wrote.

Variants
--------

Three variants were run on the same trial and not kept:

- A global route of the unheld nets in every pass, in place of ending the edit's incremental route, so that a
  caller needs none: the conflicts went 45, 11, 4, 8, 1, 1, and six passes ended with one left (2461 s). The
  rerouted `net12660` met `_00674_` in pass 5 and, moved on, `_00677_` in pass 6, each a corner spacing marker
  on M2 against a wire that it could not judge while held.
- A check of the unrouted change against the kept wires before the first pass, which released the 21 nets
  in conflict with the new cells at once: five passes as before, 248 nets, 2153 s.
- From the third pass on, the kept nets within 0.3 um of each conflict released as well: 244, 294, 424 and 620
  nets routed in passes 3 to 6, with 4, 7, 16 and 17 kept nets in conflict. Every wire released near the change
  met more held wires that it could not judge. It was stopped.
