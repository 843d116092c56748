ECO reroute that keeps the untouched wires
===========================================

The ECO stage's reroute used to destroy the wires of the touched nets and then run `detailed_route` on the
whole database. The router routes every net it is given, so it ripped up and rerouted wires far from the
change: in run 32 two moved leaf buffers ended with 412 spacing violations after 85 minutes, on nets that the
first route had left clean.

Cause and fix
-------------

The router keeps special wiring as fixed shapes and routes none of it. `eco_reroute` (`flow/common/eco.tcl`)
now holds every routed net that the ECO did not touch: the net's wire is detached, its global-route guides are
dropped, and its shapes are written as special wiring of the net for the length of the route. Only the touched
nets have guides and no wire, so only they are routed. After the route the special shapes are removed and each
held wire is attached again, as the same object.

The first attempt crashed after the route had finished (signal 11 in `updateDbAccessPoints`), where the router
writes its access points back over those left by the first route. The access points of the routed database
are therefore cleared before the route. The router computes its own in any case.

Trial
-----

`make partition-eco-trial` loads the routed partition (`5_4_route.odb`), moves the leaf buffer of run 32
(`clkbuf_3_3__f_g_lane[1].fabric_port_clk`) to the centre of its sinks, legalizes it, and runs the stage's
reroute at 4 threads. Before and after the reroute it lists the shapes of every routed net and reports the nets
whose shapes changed. On run 28's routed partition (the flow of run 33), at commit `668dde1` with the trial's
shape comparison added::

    ECO cells: 1 new, resized or moved
    trial: 25878 routed nets before the reroute
    ECO nets rerouted: 2
    ECO nets held: 25876, with 469528 shapes as fixed special wiring
    trial: reroute took 220 s, 0 violations, 2 of 25878 wires changed: {clknet_0_g_lane\[1\].fabric_port_clk} {clknet_3_3__leaf_g_lane\[1\].fabric_port_clk}

The first pass of the route found 24 violations on the two new wires and the second none. The time was 149 s on
a quieter machine and 220 s beside two other runs.

.. list-table::
   :header-rows: 1

   * - reroute
     - nets routed again
     - router violations
     - time
   * - whole partition (run 32)
     - every net
     - 412
     - 85 min, three attempts after DRT-1231
   * - held wires (this run)
     - 2
     - 0
     - 149 to 220 s

Not checked here: the trial database was not streamed or put through sign-off, and its timing was not read.
The top's `hold` and `full` ECO modes use the same reroute, but no top ECO has run with it yet.
