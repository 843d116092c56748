Held-wire reroute on a trial of the time capture change: both failures, and their causes
=========================================================================================

We made a trial edit on a copy of release 1.0.1's routed top (`6_final.odb`) that resembles the time capture
change: 36 `SDFHx1_ASAP7_75t_R` flops beside `u_time_base`, each fed by a new `AND2x2` from a
`local_frame_number` or `position` net, and 36 `OR2x2` that splice their outputs into the D nets of
`time_rdata[0]` to `time_rdata[23]`. The flops take the clock and scan enable nets of the flop they sample, and
enter the scan chain in front of `time_rdata[5]`. The 108 cells were placed by detailed placement with every other
cell locked, after the fillers of the box x 110 to 154 um, y 0.27 to 10 um had been taken out. 700 fillers stayed
out where new cells went, and the rest went back as they were. The edit changes 188 nets (108 new). Every run
below used six threads, and nothing of it went into a build.

The new cells have to join the `south_control` group. Left outside it, 21 of them found no site
(`[ERROR DPL-0036] Detailed placement failed`), because the fence admits only its own group's cells and the rows
above it are full.

Failures with the released procedures
-------------------------------------

With `eco_reroute` and the release margin of 0.5 um that the top's ECO uses, 358 held nets near the new cells
were released, and the first pass ended clean::

    ECO nets rerouted: 188
    ECO nets released near changed cells: 358 within 0.5 um
    [INFO DRT-0199]   Number of violations = 535.   (then 105, 61, 0)

Sign-off then failed on the same kinds of marker as run 50, all between a rerouted and a held net in the box
x 114 to 137 um, y 8 to 23 um::

    FAIL  routing      5 of 9 items passed
            fail rules/Corner_Spacing/M2: 12, rules/Corner_Spacing/M3: 14, rules/Lef58EolKeepOut/M3: 6,
                 rules/Lef58SpacingEndOfLine/M3: 2
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 10, rule/M3.S.6: 14

With no release margin, the first pass kept one short of a new pin against a held wire
(`Short net:_00743_ net:trial_capture_q_25` on M2), and the second pass, after `_00743_` was released, stopped in
its first iteration with a message other than the DRT-0218 of runs 44 and 49::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

Cause of the second-pass stop
-----------------------------

We held the pass and looked at the database between the two passes. After the first pass every pin of
`_00743_` had one preferred access point, and the global route's guides covered all four pins (for example
`held_strobe[1]$_DFFE_PP_/SI`, box 122.771 to 122.900 um by 3.303 to 3.404 um, inside the M2 guide 122.55 to
125.40 um by 2.85 to 3.42 um). Missing access points do not explain the stop.

The database written at that point routed clean in a fresh session (2, then 0 violations, 140 s). In the same
session, `pin_access` run before the second pass printed a full read of the design, now with the released net
among the ordinary nets, and the second pass then routed (2, then 0 violations)::

    first pass:   Number of snets: 31305   Number of nets: 193
    pin_access:   [INFO DRT-0150] Reading design.   Number of snets: 31304   Number of nets: 194

The router keeps its own copy of the database from one `detailed_route` to the next and only updates it, so a
net that was special in the first pass is still special in its copy when the second starts. `pin_access` reads
the database afresh. It must not run while the released route's access points are still in the database: it
then crashed in `odb::dbITerm::setAccessPoint` under `updateDbAccessPoints` (signal 11), the crash that
`clear_access_points` was written for, so the points are cleared first.

Cause of the spacing markers
----------------------------

We ran the router's checker (`drt::check_drc`) over x 105 to 160 um, y 0 to 28 um on the result of the margin-0.5
run, once with every wire a routed wire of its net, as sign-off reads it, and once with the untouched nets held
as special wiring, as the router saw them:

.. list-table::
   :header-rows: 1

   * - markers between a rerouted and a kept net
     - kept nets as routed wires
     - kept nets held (special)
     - held, with the router's patches added
   * - Corner Spacing
     - 26
     - 0
     - 5
   * - Lef58EolKeepOut
     - 6
     - 0
     - 57
   * - Lef58SpacingEndOfLine
     - 2
     - 0
     - 5

The router does not judge corner spacing and end-of-line rules between a routed wire and special wiring, so
nothing that it routes against held wires is held to them. In every corner marker the two wires lie within
20 nm corner to corner, for example `_00187_` rerouted, ending at x 117.928 um on y 15.030 to 15.048 um, and
`_07047_` held, starting at x 117.931 um on y 15.066 to 15.084 um.

The held shapes also differ from the wires. `hold_wires` walks each wire with `dbWirePathItr`, which does not
return the router's patches (`RECT` in the DEF), so the 36,334 patches of 18,895 nets are missing from the held
wiring. Every end-of-line marker lies on such a patch (for example `_07347_` at (121.608, 13.118) to
(121.626, 13.135) um on M3). Adding the patches as special boxes does not help: the router then reports
end-of-line keep-out markers that the wires as routed do not have, 57 against 6.

Leaving the untouched nets as routed wires with wire type FIXED and no guides was tried as well. The router's
first iteration then swept the whole die, 10% of it in 4 min 33 s, and was stopped.

The fix, a pass loop that checks every pass against the kept wires as sign-off does, is in run 61.
