Top rebuilt for release 1.2
===========================

`make top` on the working build at commit `0debfde` for every stage up to the balance ECO, and `4f54c4a` for the
timing ECO and after (eight threads, twelve for the detailed route and the ECO stages), with the partition of
release 1.0.1 (`make partition-released` passes). The RTL holds the time capture registers (run 68), and the flow
has the measured balance (run 70), the ECO reroute with ruled wires held at their spacing (run 71) and the north
station's fence released after placement (run 72). Synthesis to global route took 18 minutes, the tree stage 7 of
them in its balance search.

Tree stage
----------

The window was -47.5 to +1.9 ps at SS and -12.4 to -9.2 ps at FF (offset = spine register mean less partition
register mean), with the estimate corrected by -1.5 ps (SS) and +2.1 ps (FF)::

    step     chain                                 SS offs  FF offs   spare
    start    none                                   -122.8    -74.9   -75.3
    step 4   BUFx4.L x4                              -17.0    -14.5    -2.1
    step 5   BUFx4.L x5                               +7.7     -0.2    -9.0
    kept     BUFx4.L,BUFx4.L,BUFx4.L,BUFx4.R          -6.1    -10.9    +1.5

Stage summary: setup +65.9 ps, hold +5.1 ps, 25,785 spine cells. Global route: no overflow, setup +37.9 ps, hold
+4.6 ps, 27,342 spine cells, 783,145 um of wire.

Detailed route
--------------

13 passes in 37 min 22 s at twelve threads, against 23 passes in 1 h 48 min for run 67's build of release 1.0.1.
Markers per pass, in the box of run 72 (x 188 to 208 um, y 340 to 350 um) and at the north edge (y above 369 um)::

    pass          1     2     3    4    5    6    7    8    9   10   11   12 ... 22
    run 67     3354  2349   669  482  404  347  268  219  217  189  178  111 ...  0
      box      1048   515   271  225  192  183  144  134  132  140  132   76 ...  0
    this run   1867  1581   353  224  202  172  125   99   84   39   39    0
      box        37    26     0    0    0    0    0    0    0    0    0    0
      edge      341   473   323  224  202  172  125   99   84   39   39    0

The first pass (pass 0) ended with 8,345 markers against 9,131. The box is clear from pass 3 on. Every marker after
that lies on the fabric pins at the north edge, between neighbouring port nets, which sets the pass count now. The
aim of at most 10 passes is missed by three.

Balance ECO
-----------

The routed and extracted top sat at -13.3 ps (SS) and -16.2 ps (FF), outside the window at FF. The extraction put
the offset 7.2 ps (SS) and 5.3 ps (FF) earlier than the tree stage's corrected estimate, so the correction measured
on release 1.1 did not carry over to the rebuilt top. The balance ECO added a fifth buffer and trimmed it, rerouted
10 nets in 2 passes (155 s, all 31,569 kept nets unchanged) and extracted again::

    start      BUFx4.L,BUFx4.L,BUFx4.L,BUFx4.R              -13.3    -16.2    -3.8
    kept       BUFx4.L,BUFx4.L,BUFx4.L,BUFx4.L,BUFx6f.L       -9.9    -11.3    +1.1   (predicted)
    extracted  BUFx4.L,BUFx4.L,BUFx4.L,BUFx4.L,BUFx6f.L       -8.1    -10.6    +1.4

Timing ECO
----------

On the balanced extraction (setup +45.3 ps, hold -28.3 ps, TNS -724.7 ps) the stage swapped 24 launching registers
and 10 data path cells to RVT, put 151 delay buffers at func hold endpoints and 1 at a shift endpoint, and rerouted
422 nets in 4 passes (1378 s), with all 31,309 kept nets unchanged and no rerouted wire inside a rule's spacing. The
closest approaches were 0.054 um on M2 (rule 0.036), 0.044 um on M3 (0.036), 0.072 um on M4 (0.048), 0.130 um on M5
(0.048) and 0.160 um on M6 (0.064). The first run of the stage stopped in the register swap on a hold path that
starts at an input port (`lane_phy_ready[7]`), which has no instance to swap, and the top's swap procedures now pass
over ports (`flow/top/eco_vt.tcl`).

The early input step measured in the stage's own session, which reads both corners, where the SDC takes another
reference register than sign-off does at FF. It found 2,144 partition pins within 3 ps of their group's earliest
arrival, the worst at -27.0 ps (`u_partition_w2/lane_rx_valid[2]`), and swapped all their drivers to RVT, which
left it at -25.0 ps.

Final extraction: setup +45.3 ps at SS, hold -4.0 ps at FF (TNS -5.5 ps), on two fabric paths from
`u_partition_e1` into the row 1, lane 7 tap station, whose leaf buffer (`clkbuf_leaf_11_core_clk`) adds 99 ps. The
stage repairs only what the balanced extraction showed, and these two endpoints were above its 2 ps margin there, so
a second repair pass on the final extraction is needed.

Clocks before and after the ECO stages
--------------------------------------

From `5_2_route_clock_pins.rpt` (routed top, before the balance and timing ECOs) and `6_final_clock_pins.rpt`:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO stages
     - final
   * - `apb_clk` pin net load at SS
     - 5.84 fF
     - 5.84 fF
   * - `apb_clk` registers, mean at SS / FF
     - 90.2 / 52.4 ps
     - 90.2 / 52.4 ps
   * - `core_clk` pin net load at SS
     - 3.91 fF
     - 3.94 fF
   * - `core_clk` spine registers, mean at SS / FF
     - 512.7 / 314.9 ps
     - 517.7 / 320.3 ps
   * - partitions' register mean at SS / FF
     - 526.0 / 331.0 ps
     - 525.8 / 330.9 ps

The ECO stages leave `apb_clk` as routed. The `core_clk` spine moves 5.0 ps later at SS and 5.4 ps at FF, which is
the balance ECO's fifth buffer.
