Top detailed routing, trial on provisional views
================================================

Before the partition was finished, we tried the two changes meant to shorten the top's detailed route (run 24):
the covered abstract (M1 to M5 one cover 0.5 um in from the outline, `flow/partition/views.tcl`) and one V1 cut
every 0.432 um on the top's M1-M2 rails (`flow/top/pdn.tcl`, 0.4 million cuts in all for about 4.9 million).

The trial used provisional views: an abstract written from the partition's grid database (pins placed, no cells
routed) and timing models from its clock-tree database. It ran the top's floorplan to clock-tree stages through
make, then global routing without timing repair (the provisional timing models put some hold slacks near -2 ns,
which also stopped the new shift-hold step, as its limit of eight buffers an endpoint requires), and the
detailed route at three threads under `nice 19`, beside two partition routes at eight and six threads.

Global routing found no overflow (799,105 um of wire). The router's first iteration went::

    Completing 10% with 0 violations.      elapsed time = 00:11:47
    Completing 20% with 1236 violations.   elapsed time = 00:20:39
    Completing 30% with 2154 violations.   elapsed time = 00:35:48
    Completing 40% with 2723 violations.   elapsed time = 00:44:16
    Completing 50% with 2723 violations.   elapsed time = 00:55:42

Run 24 took 107 minutes for the whole first iteration at ten threads, about 1,070 thread-minutes, or some 107 for
each tenth; here each tenth took about 10 minutes at three threads that yielded to the other runs, 30
thread-minutes or fewer. The violation counts at 20 and 30% are close to run 20's (1,199 and 2,026), so the changes
shortened the passes, not the markers. On the routed partition (run 28) the cover took only 2,853 shapes out of the
abstract, so the smaller V1 count is the likely main cause; the two changes were not tried apart.

We stopped the trial at 50% of the first iteration, when the partition's views were ready for the real top run.
