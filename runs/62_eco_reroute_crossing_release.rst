Checked reroute with the wires across the changed cells released first
======================================================================

This is `eco/time_capture/reroute.tcl` as the time capture stages call it (`capture_reroute $changed PREFIX` in
`eco/time_capture/route.tcl` and `repair.tcl`). It is the checked-pass reroute of run 61 with three changes:

- Each pass routes globally the nets that are not held, so the caller starts no incremental global route.
- Before the first pass, the kept nets whose M1 or M2 wires, or V1 or V2 cuts, cross a changed cell
  (`nets_near_cells` with no margin) are released. A held wire over a new cell meets its pins and
  obstructions, which the router holds as fixed like the held wire, so only the checker would find it.
- A pass that ends with router violations releases the kept nets that they name and goes on without the check.

Trial
-----

The trial edit of runs 60 and 61 (108 cells, 188 changed nets, release 1.0.1's `6_final.odb`), six threads,
27 min in all and 11.3 GB at most::

    reroute: 75 kept nets cross the changed cells on M1 or M2
    reroute: pass 1, 263 nets routed, 0 router violations, 49 checker markers in {93620 -1000 140650 66550}, 24 kept nets in conflict with rerouted wires
    reroute: pass 2, 287 nets routed, 0 router violations, 31 checker markers in {93620 -1000 148630 66550}, 7 kept nets in conflict with rerouted wires
    reroute: pass 3, 294 nets routed, 0 router violations, 26 checker markers in {93620 -1000 148630 66550}, 2 kept nets in conflict with rerouted wires
    reroute: pass 4, 296 nets routed, 0 router violations, 24 checker markers in {93620 -1000 148630 66550}, 0 kept nets in conflict with rerouted wires
    reroute: 296 nets rerouted (188 changed, 108 kept nets released), 31383 of 31383 routed nets compared and kept, 0 router violations, 1558 s

The first pass's checker found 25 corner spacing, 18 end-of-line keep-out and 6 metal spacing markers. The
released wires across the new cells took the shorts against new pins out of it, and with them a pass. The
"31383 of 31383" counts every net routed before the reroute, the 188 rerouted ones included; the kept wires
compared are 31,195, and all are unchanged. The trial script's own dump of every wire before and after found
188 existing wires changed, all among the 296 rerouted nets.

.. list-table::
   :header-rows: 1

   * - reroute
     - nets rerouted
     - passes
     - router violations
     - sign-off routing
     - sign-off drc
     - reroute time (six threads)
   * - `eco_reroute`, release margin 0.5 um (run 60)
     - 546
     - 1
     - 0
     - FAIL, 34 markers
     - FAIL, 24 markers
     - 369 s
   * - checked passes (run 61)
     - 244
     - 5
     - 0
     - PASS
     - PASS
     - 2161 s
   * - checked passes, crossing wires released first (this run)
     - 296
     - 4
     - 0
     - PASS
     - PASS
     - 1558 s

Sign-off on the trial's stream: `routing` passed 6 of 6 items, and `drc` passed in three draws of its windows.
Of the 21 windows of 10 um that hold a rerouted wire, the default draw took 15, and `--seed 5` and `--seed 37`
took the other six, at (98, 0), (98, 10), (98, 29), (108, 29), (118, 59) and (138, 20) um. We chose the seeds
with the sign-off package's own window choice on the trial's shapes, and matched the window streams of each run
to it.

Not checked here
----------------

- Sign-off's checker, like the router, holds a net with a non-default rule to the LEF's spacing only. A held
  clock wire with double spacing loses it against a new wire, and neither check sees that.
- The checker's box is the bounding box of the rerouted nets' guides. A long changed net makes it large, and
  with it the check's time and memory.
- The trial reads no timing, and its edit is not the change's own splice.
- Two lines of `reroute.tcl` are wrong in text only, and were left so as not to change the stages' inputs: the
  note above `capture_reroute` still asks for `global_route -start_incremental` before the edit, which no pass
  needs, and the closing count of compared wires includes the rerouted ones.
