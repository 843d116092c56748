Partition ECO at the rail ends, second rule (failed)
===================================================

After run 25 found VDD at 0.529% at `clkbuf_sram_2`, we tried a second rail-end rule in the ECO stage: each clock
buffer in the far half of a stretch between an SRAM halo and the first M5 strap pair was moved past that strap, to
the nearest free sites from half a micron beyond it, searching the buffer's own row and the three rows on either
side, so that its rail would be fed from two straps. On run 14's routed and extracted database the rule moved 86
clock buffers.

The reroute stopped both times it was run::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.aligned_payload\[47\]$_DFF_P_/SI does not have access point

The first run rerouted only the touched nets. The second also destroyed and rerouted the wires of every net with a
pin next to a moved buffer (463 nets); its first passes went from 2,062 to 278 violations before the same error
stopped it. The scan input of that flop is not on a touched net. The error reached the script as the bare message
`DRT-1231`, without the pin's name, so the stage could not destroy that pin's net and retry. We did not find why a
pin that had access points before the move lost them; a moved buffer landing next to the flop, so that the flop's
SI pin has no legal via left, is the likely cause but was not shown.

No database came out of either run. The ECO stage keeps the first rule (run 23), which routes, and the drop miss of
run 25 stays open. The fix now sought is in the grid itself: a feed at the SRAM end of each rail, so that no
stretch draws from one strap only.
