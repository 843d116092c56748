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
     - the top's stream with the partition GDS merged, its own via cells named `VIA_kearsarge_ccb_*`
   * - `kearsarge_ccb.lef`
     - abstract: M1 to M7 covered 0.5 um in from the outline, the edge ring and M8 as drawn, the M9 straps as the `VDD` and `VSS` pins
   * - `kearsarge_ccb_slow.lib`, `_typical.lib`, `_fast.lib`
     - timing models at SS, TT and FF, the partitions timed by their own model of the same corner
   * - `kearsarge_ccb.v`
     - final netlist, taps and fillers included
   * - `kearsarge_ccb.spef`
     - extracted parasitics of the top's own nets
   * - `kearsarge_ccb_func.sdc`, `kearsarge_ccb_shift.sdc`
     - the top's constraints of both modes, with `kearsarge_ccb_derates.sdc` and `kearsarge_ccb_crossings.sdc`, which both source from their own folder

Every cell name in the top's stream has one definition. KLayout's DEF reader names the via cells that it makes from a DEF `VIA_` and the via's name, for the partition's DEF and the top's alike, and a stream merge adds a cell's shapes to any cell of the same name that it already holds. The top's stream therefore names its own via cells `VIA_kearsarge_ccb_*` (`flow/top/stream_technology.py`), so that none of them can merge with one of the partition's, and a chip-level merge binds each name to one definition.

The partition's views are copies of what its views stage writes into `build/ccb_partition/views`, and the target refuses views older than the partition's stream. ASAP7 has one set of extraction rules, so the three SPEF files of that stage differ only in their date line, which the target checks before it hands over one of them.

Time capture change
-------------------

Release 1.1 (commit `f63ce3a`) changes only the top (plan.rst at that commit, Time capture change), and its views are built by the targets of that commit. Its views come from the ECO's final database (`make handoff-capture`, into `build/time_capture/handoff`), and the partition's views are release 1.0.1's. On the release build of run 67 the top's views compare with release 1.0.1's as follows.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.0.1
   * - top GDS, netlist and SPEF
     - changed by the 134 cells of the splice, the 9 repair buffers, the rerouted nets and the fillers around them
   * - top Liberty (slow, typical, fast)
     - rewritten from the changed netlist and parasitics; every `apb_clk` arrival is 8.0 ps later at SS and 3.8 ps at FF, because a rerouted net now runs beside the `apb_clk` pin's wire (kearsarge-ccb integration notes, Insertion delay and skew)
   * - top abstract (LEF)
     - equal, since no pin, obstruction or supply strap changed
   * - top SDC (func, shift, derates, crossings)
     - equal
   * - every partition view
     - equal, apart from the date in the partition's GDS and SPEF

The read-back of these views passes, and the top's stream holds the partition's stream unchanged in all eight placements (run 67).

Timing models
-------------

Each model is written by `write_timing_model` in an OpenROAD session with one corner loaded, so that no model takes another corner's delays. The constraints are those of the func mode with scan enable and test mode left free, so that the model keeps the scan arcs for chip-level shift timing. Clocks are propagated, so every clock-to-output and setup figure includes the level's own clock insertion delay.

The constraints carry no `set_driving_cell`, because `write_timing_model` would count the driving cell into every arc. Both levels' SDC leave it out when `::timing_view` is set, and the view sessions set it before they read the SDC.

Note that the SRAM (`fakeregfile_128x64`) has a typical view only, which every corner uses with a 10% derate. Any figure of the models on a path that starts or ends at an SRAM rests on that view and is an estimate.

Abstracts
---------

The partition's abstract is written by its own views stage. The top routes over the partitions in the reserved M6 bands, so the abstract must show them free: the read-back finds 734 of the 1,350 M6 tracks across the partition (54.4%) with no M6 shape on them, against the third that the specification reserves. The supply pins are the partition's M6 straps, which the top's via stacks land on: 16 straps of `VDD` and 16 of `VSS`, each 0.288 um wide and the full 87.264 um long, 5.4 um apart, with `VSS` 0.384 um below `VDD` in each pair. The M1 and M2 rail ends at the west and east edges are pins as well (318 of each layer on `VDD`, 320 on `VSS`), where the top's rails abut them.

The top's abstract is written as drawn and then covered on M1 to M7 by `flow/handoff/cover_lef.py`. In the edge ring of 0.5 um, where the chip level reaches the pins, the shapes stay as drawn, less those that overlap a signal pin on its own layer, so that every pin stays open. M8 stays as drawn, as obstructions.

The abstract that chip integration places the block by is committed as `views/kearsarge_ccb.lef`, and the top's sign-off configuration holds every build to it (`[[rebuilt]]`). A new route changes the drawn shapes of the edge ring, so a rebuilt top writes other obstructions there with the same pins. The rebuilt top of release 1.2 (run 73) keeps all 4,595 pins of release 1.1 shape for shape, and every rectangle that differs reaches into the 0.5 um edge ring (27,433 lines of the file, none elsewhere). The committed view was renewed from that build.

The chip feeds the block from its bumps on M9, so the top's supply pins are its M9 straps: every M9 wire of `VDD` and `VSS` in the top's database is a pin shape of its net, and M9 holds no obstruction. That gives 84 shapes on `VDD` (30 base straps 1.6 um wide, 28 SRAM pair straps 1.2 um wide, and 26 pieces 0.4 um wide along the west and east edges, which take no bump) and 59 on `VSS` (31 base straps and 28 SRAM pair straps). `write_abstract_lef` gives the supply nets only as the rail and strap ends that touch the outline (M1, M2 and M6), and those 5,412 shapes are left out of the pins, because a chip-level router would otherwise connect the block there. Each of them lies inside an obstruction of the covered abstract.

The view check reads the top's database beside the abstract and fails unless every M9 strap of each supply net is a pin shape of that net, every supply pin shape lies on its own net's metal, no obstruction covers a supply pin, and each bump feed point of the sign-off configuration (880 on `VDD`, 830 on `VSS`) lies on a pin shape of its net. `make handoff-reject` removes the M9 pins from a copy of the abstract, which must fail it.

Flat timing reports
-------------------

The flat timing reports go with the views. For func and shift at SS and FF, `make flat-timing` writes the worst setup and hold path per clock, at the SRAM pins and per port group, each with the partition instances that it passes through (`worst_paths.txt` and `worst_paths.rpt` in each session's folder). `make flat-excerpts`, given the runs that built the two databases, turns them into `runs/flat_timing_excerpts.rst`.

On the release build of run 67 the flat run on the ECO top (`make flat-timing-capture`) meets setup and hold in both modes at both corners. The worst setup slack is +24.1 ps (func, SS) and the worst hold slack +2.1 ps (FF, both modes). The document Port budgets (Flat timing) gives the figures of every session.

Read-back
---------

Every view is read once by the tool that uses it, and a check that can't read a view or finds it wrong exits non-zero. `make handoff-reject` cuts the partition's typical model off halfway and takes the M9 pins out of a copy of the top's abstract, and the view check must fail on each. `make handoff-gds-reject` streams the top with the via cell names of the stock flow, and the GDS check must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - view
     - tool
     - check
   * - abstract and models
     - OpenROAD, `flow/handoff/check_views.tcl`
     - the macro and its outline are read, every signal pin has a shape, each corner's model holds exactly the abstract's signal pins and an arc to every output, at the partition at least a third of the M6 tracks are free, and at the top the M9 supply pins match the database's straps and hold every bump feed point
   * - netlist, SPEF and SDC
     - OpenROAD, `flow/handoff/check_netlist.tcl`
     - the netlist links against the kit's Liberty and, at the top, the partition's hand-off abstract and slow model, every cell but taps and fillers has a model, the hard macros are counted, the SPEF annotates no driver in part, both modes' SDC read without an unknown object, and func slack is reported at SS
   * - GDS
     - KLayout, `flow/handoff/check_gds.py`
     - the one top cell lies inside the abstract's outline, no cell is empty but the SRAM's, and at the top the eight placements of `ccb_partition` hold cells equal, shape for shape, to the partition's GDS, with each shape counted as often as it stands

Results
-------

`make handoff-capture` ran as the last step of the release 1.1 run (run 67) on the partition that the run rebuilt and the ECO top, into an empty folder with two threads, and took 283 seconds. `make handoff-reject` and `make handoff-gds-reject`, pointed at the ECO top (`TOP_DIR=build/time_capture/top HANDOFF_DIR=build/time_capture/handoff`), were run on the working build of run 66.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result (run 67; the rejected rows from run 66)
   * - partition abstract and models
     - 87.264 x 86.400 um, 680 signal pins, 1,003 arc sets in each corner's model, 734 of 1,350 M6 tracks free (54.4%)
   * - partition netlist
     - 110,904 cells with taps and fillers, 4 SRAMs, 491 drivers without parasitics and none in part, func setup 16.7 ps and hold 31.9 ps at SS
   * - partition GDS
     - 96 cells, only `fakeregfile_128x64` empty
   * - top abstract and models
     - 304.992 x 371.520 um, 4,593 signal pins, 6,855 arc sets in each corner's model, the `VDD` and `VSS` pins on their 84 and 59 M9 straps, all 1,710 feed points on pins
   * - top netlist
     - 1,490,270 cells with taps and fillers, 8 partitions, 616 drivers without parasitics and none in part, func setup 14.0 ps and hold 21.2 ps at SS
   * - top GDS
     - 166 cells, only `fakeregfile_128x64` empty, the 96 cells under `ccb_partition` equal to the partition's GDS shape for shape
   * - truncated model
     - rejected: `[ERROR STA-0164] ... ccb_partition_typical.lib line 6225, syntax error`
   * - top abstract without its M9 pins
     - rejected: `84 of 84 M9 straps of VDD are no pin shape of VDD in kearsarge_ccb.lef`
   * - top stream with the stock via names
     - rejected: `9 cells below ccb_partition differ ..., first VIA_VIA12 with 6 shapes here and 3 there`

The drivers without parasitics are those that the SPEF does not list at all. The flat timing run counts none of them on a net with a load.

What is not checked:

- The GDS is read, not verified: DRC and LVS are sign-off's.
- A shape can stand more than once in a cell of a stream, and the GDS check only counts such cells. There are 16 in the partition's stream and the same 16 under `ccb_partition` in the top's. Fifteen are kit cells that the kit's own GDS draws with repeated gate, V0, SDT, LISD or M1 label shapes (`CKINVDCx5p33_ASAP7_75t_L` has 12 repeated gate boxes, for example). The sixteenth is the `ccb_partition` cell itself, which holds 55 patch rectangles on M2 to M5 that the router wrote twice into its DEF.
- Hold and slack at the fast corner are not read back from the netlist, because the flat timing run covers both corners.
