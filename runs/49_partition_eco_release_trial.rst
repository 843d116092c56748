ECO reroute with a release margin, tried on the routed partition
================================================================

`make partition-eco-trial PART_TRIAL_HOLD_BUFFERS=10` at three threads, on run 46's routed partition
(`5_4_route.odb` and its extracted SPEF), commit `944f2a6`. The ten worst hold endpoints at FF (seven register
D and SI pins, three SRAM inputs) each get one BUFx2 delay buffer, as the top's ECO in `hold` mode gives them,
and the stage's held-wire reroute runs with and without a release margin. Nothing went into a build.

.. list-table::
   :header-rows: 1

   * - release margin
     - nets routed
     - result
   * - 0 (every untouched wire held)
     - 20
     - 14, 2, 2, then 1 violation to the twelfth iteration: an M2 short at (45.03, 13.91) um between the held net
       `g_lane[3].rx_valid_port` and `g_lane[3].u_lane.locked_payload[60]`, the net into a new buffer's input.
       The held net was released for a second pass, whose global route left its pins `_33642_/C` and an ICG's
       `ENA` outside its guides (DRT-0215), and the router stopped with DRT-0218
   * - 0.5 um
     - 20, and 230 held nets released near the ten cells
     - 261, 37, 28, 5, 5, 0 violations in pass 1; 196 of 25,744 wires changed; 740 s

The margin-0 variant stops exactly as the top's ECO did on run 34's routed top (runs 40 and 44): a new buffer's pin
access against a held M2 wire in the first pass, then DRT-0218 on the released net in the second. Releasing the
held wires whose M1 or M2 shapes or V1 or V2 cuts lie within 0.5 um of a changed cell, with the guides of the
first global route, lets the first pass clear them. The second pass itself is not mended; it now runs only if the
first pass leaves violations.

An earlier start of the trial stopped with a crash in the detailed placer (`Opendp::pointOffMacro` under
`insert_buffer`) when the session had run `estimate_parasitics -global_routing` before the first insertion; with
the extracted SPEF read instead, as the top's ECO reads it, the insertion ran.

A third variant kept the first global route's guides on the held nets, so that a net released after the first
pass could be routed on them with no new global route. The router then read the guides of every held (special)
net, found no wire of theirs to join, and stopped at once with DRT-0218 on many nets (`_08962_`,
`fabric_block[128]` and more), before its first iteration. The held nets' guides are therefore cleared, as
before, and the variant was not kept.

A fourth variant took each held net's guides off and kept them with every flag (layer, via layer, box,
congestion, jumper, tie to a pin), and gave a net released after the first pass its own guides back, with no
new global route. The margin-0 case then stopped in its second pass exactly as with a new global route: pins
`_33642_/C` and the ICG's `ENA` of `g_lane[3].rx_valid_port` not covered by its guides (DRT-0215), then
DRT-0218. The guides are the same that served the first route, so the likely cause is the pins' access after the
first pass: the new buffer's wire, routed in that pass, takes the access that the pins had inside their guides,
and the router places their access points outside them. That was not examined further, and the variant was not
kept; the second pass stays as it was, and the release margin keeps the first pass clean where tried.
