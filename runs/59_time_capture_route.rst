Time capture ECO: route of the changed nets with every other wire kept
======================================================================

The route stage of the time capture ECO again, on run 58's placed database (`7_2_place.odb`, unchanged), with
`eco/time_capture/reroute.tcl` of commit `782d0f4` at twelve threads. The procedure is the one of runs 60 to 64
(held wires, access points computed afresh before each pass, the router's checker against the held wires after
each clean pass), with two changes made for the ECO:

- Every pass, the first included, takes its guides from a global route of all nets not held. Run 58 showed that
  the incremental global route gives no guides to nets that an earlier session changed.
- Kept nets whose M1 or M2 wires cross a new cell are routed again from the first pass, and a checker marker
  that names a kept net together with a new cell releases that net too. A first try of this stage without
  either (the global route change alone, not committed) went through six passes to 0 conflicts among
  nets, but its checker still named kept M2 wires against the pins and obstructions of new registers, for
  example ``Short net:_05515_ inst:u_time_base.capture_position[0]`` on M2 at (116.44, 22.79) um. Those wires
  ran over sites where fillers had stood, and the release's router had had no reason to avoid them.

The stage's lines::

    reroute: 129 kept nets cross the changed cells on M1 or M2
    [INFO DRT-0199]   Number of violations = 769.   (then 148, 143, 8, 4, 4, 0)
    reroute: pass 1, 360 nets routed, 0 router violations, 83 checker markers ..., 51 kept nets in conflict
    reroute: pass 2, 411 nets routed, 0 router violations, 29 checker markers ..., 8 kept nets in conflict
    reroute: pass 3, 419 nets routed, 0 router violations, 21 checker markers ..., 0 kept nets in conflict
    reroute: 419 nets rerouted (231 changed, 188 kept nets released), 31383 of 31383 routed nets compared and
             kept, 0 router violations, 1372 s
    routed: every signal net has a wire

.. list-table::
   :header-rows: 1

   * - route
     - nets rerouted
     - unrouted nets
     - router violations
     - kept nets in checker conflict
   * - run 58 (incremental global route, release margin 0.5 um)
     - 231 changed and 438 released
     - 134
     - 0
     - not checked
   * - run 59
     - 231 changed and 188 released
     - 0
     - 0
     - 0

The 21 checker markers left in the box do not name a rerouted net or a new cell. Whether sign-off's routing check,
which leaves out the checker's false markers at its tile edges, finds any of them is not known yet. The repair,
final, stream and sign-off stages on this route had not finished when this record was written.
