Clock balance by measurement, trials on release 1.0.1's top
===========================================================

The measured balance (plan.rst, Clock balance) was tried on release 1.0.1's databases as run 67 rebuilt them, at
four threads, before the top was rebuilt. Those databases lack the 36 capture registers of release 1.1, which the
trials ignore. The window at the time was -10.0 to -7.2 ps at FF and -49.5 to +3.9 ps at SS, derived from run 67's
budget table before its port reference was corrected, so the trials show the method, not the release's target.

Measure
-------

`flow/top/partition_latency.tcl` tabulates the partition's register mean against the slew at its clock pin, one
corner per session (1 min 48 s for both). At the integration notes' slews it gives 212.74 ps at SS (35.4 ps) and
129.88 ps at FF (27.7 ps), the notes' 212.7 and 129.9 ps. On release 1.1's extracted top it gives an offset of
-12.5 ps at SS and -13.7 ps at FF, the figures that the integration notes derive. The interpolation fails on a
missing table, an unreadable line and a slew outside the table, each seen once.

Extraction correction
---------------------

.. list-table::
   :header-rows: 1

   * - corner
     - tree stage estimate, `4_2_cts.odb` (ps)
     - extracted, release 1.1 `6_final` (ps)
     - correction (ps)
   * - SS
     - -11.0
     - -12.5
     - -1.5
   * - FF
     - -15.8
     - -13.7
     - +2.1

Tree stage
----------

On a copy of `4_1_scan.odb` the stage took 934 s, 14 minutes of it in 79 measured steps. Offsets are corrected::

    step     chain                                 SS offs  FF offs   spare
    start    none                                   -118.6    -74.4   -69.1
    step 4   BUFx4.L x4                              -12.6    -13.8    -3.8
    step 5   BUFx4.L x5                              +12.1     +0.5    -8.2
    kept     BUFx4.L,BUFx4.L,BUFx24.L,BUFx4.R         +0.5     -8.1    +0.9

No trim of the fifth or fourth buffer reached the window, whose width at FF (2.8 ps) was less than the smallest
step of a last-buffer trim there, so the search also trims the buffer before the last. The stage summary read setup
+28.5 ps and hold +5.0 ps (hold -70.3 ps before repair), and the double-spacing rule was on the `core_clk`,
`apb_clk` and chain nets in the written database.

Balance ECO
-----------

On `5_2_route.odb` with its extraction (-12.6 and -13.7 ps, outside that window) `flow/top/balance_eco.tcl`
resized the third and fourth buffers and predicted -1.0 ps (SS) and -8.8 ps (FF). `top_reroute` rerouted 9 nets in
2 passes (326 s) with 0 violations and all 31,374 kept nets unchanged, and the new extraction read -1.6 and
-9.0 ps, 1.0 ps inside, in 896 s in all. The stage's output fed back in was passed on unchanged (`cmp` equal). A
first attempt stopped on a quoting fault in the report line, fixed before this run.
