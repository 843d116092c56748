ECO reroute with ruled wires held at their spacing, on release 1.1's change
===========================================================================

Release 1.1's reroute held every kept wire as special wiring at its drawn width, so the router held it to the
LEF's spacing only, and a rerouted net (`partition_block[1006]`) ran 0.024 um from the `apb_clk` pin's M4 wire for
26 um, inside the wire's double spacing. Its load rose from 5.54 to 7.26 fF and every `apb_clk` register came
8.0 ps later at SS.

`top_reroute` (`flow/top/reroute.tcl`) now also puts a same-layer obstruction over each shape of a kept net that
has a non-default rule, from M2 up, grown by the rule's spacing less the layer's, and takes the obstructions out
again before the checker runs. After each clean pass it measures, from the database, the closest approach of a
rerouted wire to a ruled wire on each layer. A rerouted net inside a rule loses its wire and is routed again in the
next pass, and the proc fails if one is left.

Trial
-----

Release 1.1's placed ECO database (`7_2_place.odb`, 135 changed cells) was routed again with `top_reroute` at
four threads, with the `partition_clock` rule on the `core_clk` and `apb_clk` pin nets (3165 s).

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - checker markers
     - kept nets in conflict
     - rerouted nets inside a rule
   * - 1
     - 360
     - 86
     - 57
     - 0
   * - 2
     - 417
     - 34
     - 9
     - 0
   * - 4
     - 432
     - 22
     - 1
     - 0
   * - 6
     - 435
     - 21
     - 0
     - 0

::

    reroute: 164 kept nets with a non-default rule held by 6819 obstructions
    reroute: 435 nets rerouted (231 changed, 204 kept nets released, 0 routed again for a rule's spacing), 31082 of 31082 kept nets compared and unchanged, 0 router violations, 3165 s

.. list-table::
   :header-rows: 1

   * - layer
     - rule spacing (um)
     - closest approach, trial (um)
     - closest approach, release 1.1 (um)
   * - M2
     - 0.036
     - 0.054
     - 0.018
   * - M3
     - 0.036
     - 0.053
     - 0.018
   * - M4
     - 0.048
     - 0.120
     - 0.024
   * - M5
     - 0.048
     - 0.216
     - 0.055

On release 1.1's result the same measurement finds 16 rerouted nets inside a rule, `partition_block[1006]` among
them, and fails as it must. In the trial that net's nearest M4 wire is 0.120 um from the `apb_clk` wire, and most
of its run is 0.264 um away. Extracted, the trial gives the `apb_clk` pin net 5.53 fF and the `apb_clk` registers a
mean of 88.5 ps at SS and 51.3 ps at FF, release 1.0.1's figures, against 7.26 fF, 96.5 and 55.1 ps in release 1.1.
The router's checker over the trial's box found 21 markers, all on kept wires that are unchanged from release
1.0.1 and equal to those in the same box of release 1.1.

The trial took six passes against release 1.1's three, chasing corner spacing markers beside the `apb_clk` root,
so the ECO stages now allow ten.

The tree stage already gave both clock pin nets a double-spacing rule of its own in releases 1.0.1 and 1.1
(`CTS_NDR_66` on `apb_clk`, `CTS_NDR_0` on `core_clk`). The fault of release 1.1 lay in holding kept wires at
drawn width. Whether the router honours the obstructions' effective width is not shown, since no approach in the
trial came down to a rule.
