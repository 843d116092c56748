Delay on the lane inputs at the top, trial on release 1.0.1's routed top
========================================================================

A trial of the next step that the rebuilt top needs (plan.rst, Clock balance, Window), made on a copy of the flow
outside the repository, on release 1.0.1's routed top and its extraction (offset -12.6 ps at SS and -13.7 ps at FF),
three threads. Nothing of it is in the flow yet.

The ECO stage's early input list measured each partition input's lead against the register that sign-off takes at
FF, which it picks in the stage's two-corner session as the register nearest the FF mean, and corrected each arrival
by the difference::

    early inputs: at fast sign-off counts core_clk port delays from u_fabric_bus.g_row[1].g_lane[2].tap_block[46]$_DFF_P_/CLK (early arrival 294.7 ps), this session from u_fabric_bus.g_station_north[1].station_block[13]$_DFF_P_/CLK (313.5 ps)
    early inputs: 2149 partition pins within 6.0 ps of their group's earliest arrival; worst -11.4 ps at u_partition_w2/lane_rx_block[196]

Each listed `lane_*` pin then took delay buffers in front of it, sized so that its late figure at SS stays under
476 ps::

    early inputs by delay: 2144 lane_* pins, 2757 cells added (192 BUFx2, 1225 BUFx3, 1340 BUFx4), 577 port buffers swapped to RVT
    early inputs by delay: least lead 4.1 ps at u_partition_w2/lane_rx_block[248], latest figure 476.0 ps at u_partition_w0/lane_rx_block[255] (limit 476.0 ps)
    reroute: 5120 nets rerouted (4901 changed, 219 kept nets released, 0 routed again for a rule's spacing), 29020 of 29020 kept nets compared and unchanged, 0 router violations, 4281 s

The flat timing of the result, counted from the top's own reference: setup +13.9 ps at SS, hold +2.1 ps at FF in
both modes, and all 9 budget groups within. The `lane_*` inputs come at -6.9 ps at their earliest against -12
(5.1 ps to spare) and at 479.7 ps at their latest against 480 (0.3 ps), so the delay alone mends the early figure
but leaves no late margin, as the derivation in plan.rst predicts at release 1.0.1's offset. With the spine
moved about 5 ps later at FF as well, both lane figures and the `fabric_*` outputs could keep about 5 ps. The
trial adds 2,757 cells and reroutes 5,120 nets, which is far beyond any ECO of the flow so far, so the delay is
better placed before routing. Sign-off was not run on it.
