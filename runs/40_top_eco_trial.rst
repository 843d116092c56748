Top ECO with held wires, tried on run 34's routed top
=====================================================

The ECO stage's `full` mode was run on a copy of run 34's routed top (`5_2_route.odb` and its extracted SPEF,
partition views of run 34), at four threads beside the top's rebuild, to see whether the held-wire reroute of
run 36 serves at the top. Nothing of it went into a build.

The repair on extracted parasitics found what run 34's sign-off found: 180 slew violations, mended by 226
buffers in 165 nets, 6 hold endpoints (7 buffers) and 5 shift-hold endpoints, with 29 registers swapped to a
slower Vt first::

    ECO cells: 259 new, resized or moved
    ECO nets rerouted: 439
    ECO nets held: 28530, with 454858 shapes as fixed special wiring

Three variants of the reroute were tried:

.. list-table::
   :header-rows: 1

   * - variant (flow/common/eco.tcl)
     - nets routed
     - result
   * - held wires only, up to 64 iterations
     - 439
     - 378, 76, 46, 8, then 5 violations from the fifth iteration to the twentieth and beyond, about 40 minutes;
       stopped by hand
   * - every signal net within 1 um of a changed cell released as well
     - 6,279
     - 818 violations at 60% of the first iteration after 20 minutes; stopped by hand as too slow
   * - held wires, then the held nets named in the violations released with their saved guides
     - 439, then 444
     - 5 violations after 20 iterations (five M2 shorts, each between a new wire and a held one); the second pass
       stopped at once with DRT-0218 (a restored guide not connected to its pins)

The five shorts are the pin access of new buffers against held M2 wires, which a fixed wire cannot give way to.
The stage now releases the named nets without their guides and runs a global route of the nets not held before
the next pass. That version was started on the same copy and stopped before its second pass, to leave the
cores to the top's detailed route; it is not tried at the top yet.

Because of this, the top's ECO stage keeps to Vt swaps by default again (`TOP_ECO_MODE=vt`), and the flow
before routing carries the margins of run 37, so that the routed top should need no buffer. The partition's
ECO uses the same reroute and ran clean in run 38 (two nets).
