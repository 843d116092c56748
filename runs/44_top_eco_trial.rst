Top ECO reroute in passes, tried on run 34's routed top
=======================================================

The ECO stage's `full` mode at commit `629527f` was run again on the copy of run 34's routed top that run 40
used (`5_2_route.odb`, its extracted SPEF, partition views of run 34), at three threads beside the top's
detailed route (run 43). Nothing of it went into a build.

The repair found what run 40 found (180 slew violations mended by 226 buffers in 165 nets, 7 hold buffers, 5
shift-hold buffers; 259 cells changed, 439 nets rerouted, 28,530 nets held). The first pass of the held-wire
reroute ended as before::

    [INFO DRT-0199]   Number of violations = 378.   (then 76, 46, 8, 8, 5, 5, 5, 5, 5, 5, 5)
    ECO route pass 1: 5 violations
    ECO route pass 1: 5 held nets named in its violations released

The five are M2 shorts between a new buffer's wire and a held wire, for example
`net:_05461_ net:eco_shift_hold_net_219021` at (136.83, 15.70) um. Before the second pass, the global route of
the nets not held gave the released net `_05461_` guides that do not reach its pin, and the router stopped::

    [WARNING DRT-0215] Pin _12972_/A not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _05461_
    Error: eco.tcl, 101 ECO reroute stopped: DRT-0218

A variant that also held every net the first pass had routed, so that the global route had only the ten nets
named in the violations left, stopped the same way on the same net. It was not kept in the flow.

Both ways of handing a released net to the second pass (run 40: its saved guides; here: a new global route)
end in DRT-0218 at the top, so the top's `hold` and `full` modes still stop in their second pass, and the
top's ECO keeps to Vt swaps. The first pass's five shorts are the open point: a new buffer's pin access
against a held M2 wire.
