Hand-off views
==============

kearsarge-ccb is handed to chip integration at two levels: the lane partition `ccb_partition`, whose one GDS is placed eight times, and the subsystem `kearsarge_ccb`, with the eight partitions merged into its GDS. `make handoff` writes the views of both levels from their final databases into one folder per level under `build/handoff` (the variable `HANDOFF_DIR` moves it), and reads every view back with the tool that will use it. Nothing in the target starts another level's flow: it copies what the partition's views stage and the top's final stage have written, and writes only the top's abstract and timing models itself.

Views
-----

.. list-table:: `ccb_partition`
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - `ccb_partition.gds`
     - the partition's stream, the same file that the top's stream merges in all eight placements
   * - `ccb_partition.lef`
     - abstract: M1 to M5 covered 0.5 um in from the outline, the edge ring and M6 as drawn, the reserved M6 bands free
   * - `ccb_partition_slow.lib`, `_typical.lib`, `_fast.lib`
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - `ccb_partition.v`
     - final netlist, taps and fillers included
   * - `ccb_partition.spef`
     - extracted parasitics, one file for every corner
   * - `ccb_partition_func.sdc`, `ccb_partition_shift.sdc`
     - the partition's constraints of both modes
   * - `ccb_partition.budgets.toml`
     - the port budgets that the SDC applies, as sign-off reads them

.. list-table:: `kearsarge_ccb`
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - `kearsarge_ccb.gds`
     - the top's stream with the partition GDS merged
   * - `kearsarge_ccb.lef`
     - abstract: M1 to M7 covered 0.5 um in from the outline, the edge ring, M8 and M9 as drawn
   * - `kearsarge_ccb_slow.lib`, `_typical.lib`, `_fast.lib`
     - timing models at SS, TT and FF, the partitions timed by their own model of the same corner
   * - `kearsarge_ccb.v`
     - final netlist, taps and fillers included
   * - `kearsarge_ccb.spef`
     - extracted parasitics of the top's own nets
   * - `kearsarge_ccb_func.sdc`, `kearsarge_ccb_shift.sdc`
     - the top's constraints of both modes, with `kearsarge_ccb_derates.sdc` and `kearsarge_ccb_crossings.sdc`, which both source from their own folder

The partition's views are copies of what its views stage writes into `build/ccb_partition/views`, and the target refuses views older than the partition's stream. ASAP7 has one set of extraction rules, so the three SPEF files of that stage differ only in their date line, which the target checks before it hands over one of them.

Timing models
-------------

Each model is written by `write_timing_model` in an OpenROAD session with one corner loaded, so that no model takes another corner's delays. The constraints are those of the func mode with scan enable and test mode left free, so that the model keeps the scan arcs for chip-level shift timing. Clocks are propagated, so every clock-to-output and setup figure includes the level's own clock insertion delay.

The constraints carry no `set_driving_cell`, because `write_timing_model` would count the driving cell into every arc. Both levels' SDC leave it out when `::timing_view` is set, and the view sessions set it before they read the SDC.

Note that the SRAM (`fakeregfile_128x64`) has a typical view only, which every corner uses with a 10% derate. Any figure of the models on a path that starts or ends at an SRAM rests on that view and is an estimate.

Abstracts
---------

The partition's abstract is written by its own views stage. The top routes over the partitions in the reserved M6 bands, so the abstract must show them free: the read-back finds 718 of the 1,350 M6 tracks across the partition (53.2%) with no M6 shape on them, against the third that the specification reserves.

The top's abstract is written as drawn and then covered on M1 to M7 by `flow/handoff/cover_lef.py`. In the edge ring of 0.5 um, where the chip level reaches the pins, the shapes stay as drawn, less those that overlap a signal pin on its own layer, so that every pin stays open. M8 and M9 keep their shapes as drawn.

Note that `write_abstract_lef` writes no cut shapes, and of the supply nets only the ends that touch the outline (M1 and M2 rails, M6 straps) as pins of `VDD` and `VSS`. The M8 and M9 straps are therefore obstructions in the abstract, not supply pins.

Flat timing reports
-------------------

The flat timing reports go with the views. For func and shift at SS and FF, `make flat-timing` writes the worst setup and hold path per clock, at the SRAM pins and per port group, each with the partition instances that it passes through (`worst_paths.txt` and `worst_paths.rpt` in each session's folder). `make flat-excerpts`, given the runs that built the two databases, turns them into `runs/flat_timing_excerpts.rst`. On runs 33 and 34 the flat run misses hold at FF in both modes: by 6.8 ps at a scan input of the fabric bus, and by 0.2 ps from a fabric output of `u_partition_e1` to its row tap.

Read-back
---------

Every view is read once by the tool that uses it, and a check that can't read a view or finds it wrong exits non-zero. `make handoff-reject` cuts the partition's typical model off halfway and runs the view check on it, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - view
     - tool
     - check
   * - abstract and models
     - OpenROAD, `flow/handoff/check_views.tcl`
     - the macro and its outline are read, every signal pin has a shape, each corner's model holds exactly the abstract's signal pins and an arc to every output, and at the partition at least a third of the M6 tracks are free
   * - netlist, SPEF and SDC
     - OpenROAD, `flow/handoff/check_netlist.tcl`
     - the netlist links against the kit's Liberty and, at the top, the partition's hand-off abstract and slow model, every cell but taps and fillers has a model, the hard macros are counted, the SPEF annotates no driver in part, both modes' SDC read without an unknown object, and func slack is reported at SS
   * - GDS
     - KLayout, `flow/handoff/check_gds.py`
     - the one top cell lies inside the abstract's outline, no cell is empty but the SRAM's, and at the top the eight placements of `ccb_partition` hold cells equal, shape for shape, to the partition's GDS

Results
-------

`make handoff` ran as the last step of the release run (run 55, commit `481e649`), on the partition of run 46 and the top of run 53 as that run rebuilt them, into an empty folder with two threads: 325 seconds. `make handoff-reject` last ran on the partition of run 46 and the top of run 47; the two runs together took about 6 minutes. Earlier, on the partition of run 33 and the top of run 34, they took 10 minutes 22 seconds.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result (run 55; the truncated model's row from runs 46 and 47)
   * - partition abstract and models
     - 87.264 x 86.400 um, 680 signal pins, 1,003 arc sets in each corner's model, 734 of 1,350 M6 tracks free (54.4%)
   * - partition netlist
     - 110,904 cells with taps and fillers, 4 SRAMs, 491 drivers without parasitics and none in part, func setup 16.7 ps and hold 31.9 ps at SS
   * - partition GDS
     - 96 cells, only `fakeregfile_128x64` empty
   * - top abstract and models
     - 304.992 x 371.520 um, 4,593 signal pins, 6,855 arc sets in each corner's model
   * - top netlist
     - 1,491,068 cells with taps and fillers, 8 partitions, 616 drivers without parasitics and none in part, func setup 13.9 ps and hold 21.2 ps at SS
   * - top GDS
     - 157 cells, only `fakeregfile_128x64` empty, the 96 cells under `ccb_partition` equal to the partition's GDS
   * - truncated model
     - rejected: `[ERROR STA-0164] ... ccb_partition_typical.lib line 6225, syntax error`

The drivers without parasitics are those that the SPEF does not list at all. The flat timing run counts none of them on a net with a load.

What is not checked:

- The GDS is read, not verified: DRC and LVS are sign-off's.
- A shape can stand more than once in a cell of a stream. In the partition's stream 16 cells hold a shape twice, kit cells as the kit draws them among them. The top's stream no longer reads the kit cells that the partition's stream brings from the kit's files as well (`flow/top/spine_cells.py`), so that the cells under `ccb_partition` that hold a shape more than once fell from 86 (run 34) to 25 (runs 47 and 55); the nine beyond the partition's own 16 were not looked at, and are most likely via cells that both the top's DEF and the partition's stream define. The check compares shapes as sets, so it passes both streams and only reports the count.
- Hold and slack at the fast corner are not read back from the netlist, because the flat timing run covers both corners.
