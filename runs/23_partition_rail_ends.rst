Partition ECO at the rail ends
==============================

The ECO stage (`flow/partition/eco.tcl`) gained a section for the drop miss of run 22. Beside each SRAM's halo the
M1 and M2 rails stop, so the stretch between the halo and the first M5 strap pair is fed from that strap alone, and
a clock buffer near the far end of such a stretch set the worst drop. The stage now moves every clock buffer in the
far half of a stretch to the strap pair's centre, and lets the legalizer find the nearest free site there, with all
other cells locked. It then destroys and reroutes the touched nets as before.

We ran the stage and everything after it (extraction, final, stream, the three timing views) on run 14's routed
and extracted database, with four threads, through a driver that calls the same scripts as `make partition-eco` and
the stages after it. The steps before the ECO were not rerun, so the database's stage hashes were not written.

On this layout the stage found nothing to repair and moved 68 clock buffers (the far halves of the stretches at
x = 21.9, 35.8, 51.5 and 62.2 um hold that many, mostly branch buffers of the gated lane clocks)::

    rail end: clkbuf_5_26__f_core_clk_regs moved from x 62.208 to 64.800
    rail end: clkbuf_sram_3 moved from x 50.760 to 48.708
    rail end: 68 clock buffers moved
    ECO nets rerouted: 91
    [INFO DRT-0199]   Number of violations = 652.
    [INFO DRT-0199]   Number of violations = 188.
    [INFO DRT-0199]   Number of violations = 184.
    [INFO DRT-0199]   Number of violations = 0.

The reroute took 52 minutes, because the router sweeps the whole partition in every pass, however few nets changed.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - run 14
     - after the ECO
   * - setup WNS at SS
     - +21.6 ps
     - +24.7 ps
   * - hold WNS at FF
     - +7.1 ps
     - +2.1 ps
   * - clock arrival spread at SS
     - 
     - 218.3 to 268.8 ps
   * - port registers to the mean at SS
     - 
     - 25.6 ps

The moved branch buffers shifted some clock arrivals, and hold fell to +2.1 ps at FF in the flow's own analysis
(test controls free, both corners loaded). The sign-off run on this layout is run 25.

Sign-off (run 25) then found VDD worse, 0.529% at `clkbuf_sram_2`, which the legalizer had left at x = 36.72 um,
still 1.4 um inside the stretch, while other moved buffers added their current to the same strap. Moving buffers
onto the strap only loads the stretch's one feed further. A second rule that moved them past the strap did not
route (run 26), so the stage committed with this record is this first rule.
