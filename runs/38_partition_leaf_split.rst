Partition rebuilt with no clock leaf across an SRAM
====================================================

Run 33 left one item open: nine clock pins under the leaf `clknet_3_3__leaf_g_lane[1].fabric_port_clk` reached
76.9 ps of slew at TT against 60 ps.

Cause
-----

Lane 1's fabric port registers stand on both sides of the lane's SRAM (x 52.6 to 61.0 um): the ones that take
the SRAM's read data sit beside its pin column on the west edge (x 50 um), the rest east of it (x 62 to 86 um).
The tree builder clusters sinks without regard to macros, so that leaf took nine sinks at x 50 um and one at
x 62 um, and its buffer, whose ideal place lay over the macro, was legalized to x 62.2 um. The leaf's wire
then ran around or over the SRAM to its nine far sinks. Reading the tree of run 28 found 31 leaves with
one or more sinks across an SRAM from the rest, the lane 1 leaf among them, though only that one broke the
limit.

Fix
---

After the tree is built (`flow/partition/cts.tcl`), the sinks of each leaf net are grouped so that two sinks
are in one group when the straight line between them crosses no SRAM. The largest group keeps the leaf buffer,
moved to the group's centre, and every other group gets a copy of the buffer at its own centre, driven from
the same net. `repair_clock_nets` then runs on the new tree, ahead of legalization and timing repair. The
partition was rebuilt from the tree stage with the flow of commit `ea3074a`, at eight threads. In this build
the tree split 13 leaves, among them one of lane 1's and one of lane 3's fabric port clock::

    clknet_3_2__leaf_g_lane\[1\].fabric_port_clk: 1 sinks across an SRAM moved to clkbuf_3_2__f_g_lane\[1\].fabric_port_clk_split_1
    clknet_3_2__leaf_g_lane\[3\].fabric_port_clk: 3 sinks across an SRAM moved to clkbuf_3_2__f_g_lane\[3\].fabric_port_clk_split_1
    leaf buffers added for sinks across an SRAM: 13

The ECO stage then swapped one register's Vt for hold and buffered one slew miss, and its reroute routed the
two touched nets again with every other wire held (run 36): `ECO nets rerouted: 2`, `router violations: 0`.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (extracted, final database)
     - run 33
     - this run
   * - setup WNS at SS
     - +20.8 ps
     - +21.1 ps
   * - hold WNS at FF
     - +4.4 ps
     - +4.7 ps
   * - cells (taps, fill, SRAMs left out)
     - 25,771
     - 25,638
   * - mean clock arrival at SS and FF
     - 243.2 and 141.4 ps
     - 239.9 and 139.4 ps
   * - port registers from the mean at SS
     - 23.3 ps
     - 15.0 ps
   * - detailed route
     - 52 min, 17 passes
     - 76 min beside other runs, 17 passes, 0 violations

The views stage first crashed in extraction (a `tmg_conn` assertion in `orderWires`), on the rectangle patches
with which the final stage had drawn each pin in full. The pins are now drawn as wire segments with no end
extension (commit `ea3074a`), and the final, stream and views stages ran again. The abstract has 38,943 shapes
in its edge ring. The clock slew is judged by the whole sign-off run on this build (run 39).
