Design review
=============

The plan was reviewed before design work by reading only, against the requirements. A second round of cases (S1 to S3) came later, also by reading the plan. The time capture registers of release 1.1, added then as an ECO, had a review of their own by reading the change plan, whose cases are E1 to E5. Release 1.2, which takes them into the RTL and rebuilds the top with a measured clock balance, was reviewed by reading its change plan, with cases B1 to B13. Each row gives the failing case as found, its severity, the fix taken into the specification, and the test or run that covers it. Bench runs are named by their plusargs (`+test=NAME`) in `tb/ccb_tb.sv`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At minimum fill a lane at -100 ppm ran the buffer empty after about 3,470 blocks. The tick then read an unwritten entry, replayed a block 128 entries old, and the 8-bit fill wrapped to 255 and deleted a filler. The latency table had counted one cycle of residence, so the spare stages did not exist.
     - serious
     - The read pointer never passes the write pointer. A tick with no entry written at least one cycle before sends a filler. Inserts may fall anywhere and deletes take only incoming fillers. Latency is F + R with F = 8 and R = 1 to 3. The hysteresis band of two entries is derived from the 1.18-cycle slide between fillers (plan.rst, Hysteresis).
     - `+test=ppm` (no stale or repeated block, worst latency per lane), `+test=workload` (`latency_cycles`, `latency_spread_cycles`), `model/fill_study.py`
   * - R2
     - An APB write 0.5 us into a 2 us core reset saw no error, waited about 150 APB cycles, and landed with OKAY after the release. A read whose acknowledge was in flight returned cleared data with OKAY.
     - serious
     - The core reset state is synchronized into `apb_clk`. Accesses end at once with PSLVERR while it is set, and a waiting access ends with PSLVERR when it sets. The held read data has no reset, the acknowledge is not cleared mid-handshake, and after reset the core half ignores the request until it has seen it low.
     - `+test=core_reset`
   * - R3
     - About 120 `apb_clk` flops had no scan chain, because all 16 chains threaded `core_clk` partition chains.
     - serious
     - 17 top chains: 0 to 15 on `core_clk`, chain 16 for the `apb_clk` flops.
     - scan shift simulation through every chain, with the flop count on chains equal to the netlist's
   * - R4
     - Registered `scan_en` and `test_mode` at the partition ports made the partition's chain segments shift one bit less on entry to shift, and stopped case analysis at the register, so `func` timed every scan path.
     - moderate
     - `core_clk`, `scan_en` and `test_mode` are not registered at the partition ports. They are buffered straight to the tree and the SE pins.
     - scan shift simulation entering and leaving shift, `signoff run --early` in both modes
   * - R5
     - After a core reset the pace ran free from release, and the first `frame_sync` up to 10 ms later jumped the tick grid by up to 2.88 cycles on all lanes, moving every delay reading and allowing two reads in two cycles.
     - moderate
     - Lanes start only once the time base has started at the first `frame_sync` (or `free_run`). A later off-boundary `frame_sync` is counted, flagged and realigned, a tick next to a tick is dropped, and readings across the jump are marked.
     - `+test=delay` on the case `delay_realign` from the reference model
   * - R6
     - A byte write of 0x20 to one lane's fill target also overwrote the three other bytes of the register, because the register bus carried no strobe.
     - moderate
     - `reg_strobe[3:0]` on the partition's register bus, honoured by every register.
     - `+test=registers` (partial strobes on `LANE_CONTROL`)
   * - R7
     - An IR split of 1.0% in the partition and 2.0% at the top failed at the top, where bumps fed as points 50 um apart dropped 2.7% at 1.6 W/mm2, while the partition fed over its M6 pins drops about 0.2%.
     - serious
     - Split of 0.5% in the partition and 2.5% at the top. Bumps given as points along the M9 straps under each 16 um pad, a via stack at every crossing of straps of one net, and a tighter M9 pitch over the SRAM pairs.
     - `signoff` ir at both levels with the bump sources, and `make m6-segments`, which adds the worst M6 drop between the top's stacks (0.602% on the routed partition's currents) to both levels' sign-off drops. The tighter M9 pitch over the SRAM pairs is not yet in the layout, because the grid script puts those straps at the die edges (run 21).
   * - R8
     - A lane budget of 380 ps at the top and 420 ps at the partition left the top 40 ps, less than a port buffer and its driving cell.
     - moderate
     - Partition lane group at 460 ps, leaving the top 80 ps.
     - budget table from the flat timing run
   * - R9
     - Lane wires crossed the SRAM columns on M5 and M6, but M5 is vertical and M1 to M4 are blocked over the SRAMs, so only M6 could cross, and the east column needed about 480 of its 535 free M6 tracks.
     - moderate
     - Facing SRAM pairs flush with the north and south edges, with the flow running west to east between them, so no signal crosses a macro.
     - partition placement and global route (no overflow), congestion map and layout picture in `doc/pictures/`, and `scripts/sram_crossings.py` on the routed partition (run 07: the router still takes 504 nets over the SRAMs on M6 and 52 on M5, by choice, not for want of tracks)
   * - R10
     - The north output station clocked at the row-0 partition's latency was said to leave too little of the 470 ps output budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, so insertion delay cancels and only the port registers' skew to the mean remains, held within 30 ps.
     - `signoff` clocks (port skew) at the top, and the flat timing run
   * - S1
     - A core reset pulse of 5 ns during a waiting APB read cleared the access in the core domain, but the APB domain never sampled the reset state, and the core half ignored the still-high request. `apb_pready` stayed low until an APB reset.
     - serious
     - The core reset and its reported state are stretched to at least 64 core cycles (six APB periods) whatever the input pulse width.
     - `+test=core_reset` (5 ns pulse during a waiting access)
   * - S2
     - With the first `frame_sync` 9 ms after a core reset, an aligned lane filled its buffer while reads waited, so reading began full, fill took 1.4 ms or more to fall to the target, and a fast lane overflowed and lost IQ blocks after traffic had started.
     - serious
     - A lane writes nothing until it runs (enabled, aligned, time base started), and it starts at a start block with an empty buffer. An overflow stops and flushes the lane in the same way.
     - `+test=delay` on the case `delay_realign` (traffic before a late `frame_sync`)
   * - S3
     - Block lock had no wait for a slip to take effect. With a PHY that applies a slip 20 blocks after the request, about ten extra slips carried the lane past alignment and it practically never locked.
     - moderate
     - The front end tests no header and issues no slip for `slip_wait` blocks (default 32) after each request. The PHY's slip latency must not exceed `slip_wait`.
     - `+test=lock` (PHY model with a slip latency of 20 blocks)
   * - R11
     - Found while building the top grid. The plan joined the top's M8 straps to the partitions' M6 supply pins by a via stack at every crossing of straps of one net, but in ASAP7 M6 and M8 both run horizontally and never cross.
     - moderate
     - The stacks come down from the vertical M9 straps through M8 and M7 at every crossing of an M9 strap with a partition M6 strap of the same net. M8 straps carry current sideways between M9 straps, and M7 holds only via landings.
     - top grid (`check_power_grid`), `signoff` ir at the top
   * - R12
     - Found while setting the partition outline. No mirror axis puts both vertical track grids of a mirrored (MY) partition on track, because M1 and M3 (36 nm pitch) and M5 (48 nm pitch) have different offsets.
     - minor
     - Every partition pin (M4) and supply pin (M6) lies on a horizontal layer, so the MY copy has its pins on track when its y origin is a multiple of 0.192 um, the M4 and M6 pitch. The top's floorplan snaps every partition corner to 0.192 um in y and 0.432 um in x.
     - top floorplan, `signoff` routing and drc at the top
   * - E1
     - The new registers hung on the time base's leaf clock nets slow those nets, so every released flop on them is clocked later at SS and FF. A released hold path into such a flop from another leaf, closed near 0 after the 8 ps uncertainty, fails, and setup from `time_count` to the first station loses the same amount. None of these is a changed path, so a repair of changed paths alone leaves them.
     - serious
     - The arrival shift of every released flop on the edited clock nets is reported at SS and FF, and every path that such a flop launches or captures counts as changed in the repair.
     - ECO record (arrival shift table), sign-off slack of `kearsarge_ccb_capture` in both modes at SS and FF, flat timing on the ECO top
   * - E2
     - A `[frozen]` table whose `except` named only the change's own cells would fail at once, because the splice leaves released gates dead, the new flops load released clock nets, and new cells need filler sites.
     - serious
     - `except` names what the change alters, with the reason. The splice keeps every released cone, so no gate dies, and sign-off's frozen check reports the clock change as the new sinks and does not count fillers, so `except` holds the new registers and the reason names the rest. Goals bound the added, removed and moved cells and the rerouted nets.
     - `frozen` of `kearsarge_ccb_capture` with the goals on `cells_added`, `cells_removed`, `cells_moved` (0) and `nets_rerouted`
   * - E3
     - Copying the new fan-in cones of the 32 read data flops would copy the whole read multiplexer and APB map decode, many times the estimated cells, and about 80 released nets (`time_count[31:0]` among them) would lose and gain pins among held wires.
     - moderate
     - Splice. The released multiplexer gives 0 at words 8'h46 and 8'h47, so each of the 24 read data flops' D takes an OR of its released cone and the new word term, and the slave's accept term takes the two new words.
     - `equiv` of `kearsarge_ccb_capture` against the patched RTL's synthesis, `cells_added` and `nets_rerouted` within the goals
   * - E4
     - The relation between two captures fails across a time base start and a core reset: a capture of (0, 0) before the first `frame_sync`, then a start with frame number 105, then (105, 2000) 2,000 cycles later. A correct design would fail its own bench.
     - moderate
     - The relation holds only between captures with no core reset, start, realignment or `FRAME_LENGTH` write between them. Across each of these events the capture is checked against the event.
     - `+test=capture` (captures across a start, a core reset alone in mid-traffic, a realignment and a frame wrap)
   * - E5
     - A repair on parasitics before the new nets were routed timed estimates, and nothing after the routing could repair a miss of the final extraction (short counter-to-capture and scan hold paths at FF, the `TIME_COUNT` decode fanning out to 36 enables).
     - moderate
     - Route first, then extract and repair. Repair cells are routed the same way and extracted again, and the repair runs once more if needed.
     - ECO record (slack before and after repair on the final extraction), sign-off slack of `kearsarge_ccb_capture`
   * - B1
     - Balancing the spine's register mean to the partitions' moves the spine 13.7 ps later against them at FF. The `lane_*` inputs gain early margin, but the `fabric_*` outputs go from -29.5 to -43.2 ps against their minimum of -40, and their flat hold at FF to about -0.4 ps.
     - serious
     - The target is a window derived from the budget table (early figures at FF, late at SS), where the tightest group keeps the most margin (plan.rst, Clock balance). With the flat timing counting port delays from the top's own reference register, the `lane_*` and `fabric_*` early margins add up to 0.5 ps at any offset, so the balance window is set by the `time_*` and `fabric_*` groups and the lane inputs need delay of their own at the top.
     - budget table of the rebuilt tops (runs 73 and 76), flat timing at SS and FF. Run 76 put delay in front of the lane inputs at the global route and behind the fabric outputs at the ECO (plan.rst, Port budget delays): the lane inputs come at -11.1 ps early (within) and 489.2 ps late against 480, which is open (`signoff/pending`)
   * - B2
     - The balance took the partitions' arrival as the midpoint of their Liberty clock tree arcs (223.3 and 137.5 ps), while budgets and sign-off count from the register mean (212.7 and 129.9 ps).
     - serious
     - One measure everywhere: the pin's arrival plus the register mean from the partition's own netlist and extraction at the pin's slew (`partition_latency.txt`), in the tree stage, the early input list, the balance ECO and the reports.
     - run 70 (the table gives the integration notes' 212.7 and 129.9 ps and release 1.1's offsets of -12.5 and -13.7 ps), tree stage balance report of run 73
   * - B3
     - One buffer steps 20 to 31 ps at SS, wider than the window, so an add-or-remove loop has no stop, and a balance ECO after the timing ECO would move clocks under finished hold fixes.
     - serious
     - The chain grows one buffer at a time, each step measured at SS and FF, then trims the last buffers through the kit's buffers and keeps the step with most to spare. The balance ECO, only outside the window, runs before extraction and the timing ECO (make rules `5_2_balance`, then `5_3_eco`).
     - run 70 (trial of the tree stage and balance ECO), run 73 (tree stage record, stage order)
   * - B4
     - The partition's ECO stage sources `flow/common/eco.tcl`, so replacing its reroute there would rerun the partition's ECO with another router.
     - serious
     - The partition's stage scripts and what they source stay as released. The new reroute is `flow/top/reroute.tcl`.
     - `make partition-released` (database and netlist checksums of release 1.0.1, `releases/partition_1.0.1.sha256`), runs 69 and 73
   * - B5
     - The reroute held kept wires as special wiring at drawn width, so the router kept them at LEF spacing only, and a rerouted net ran 0.024 um beside the `apb_clk` pin's wire.
     - serious
     - Kept nets with a non-default rule are held by same-layer obstructions grown by the rule's extra spacing. A rerouted net still inside a rule is released and routed again, and the log gives each layer's closest approach. Both clock pin nets carry a double-spacing rule from the tree stage.
     - run 71 (release 1.1's change rerouted: closest approach 0.053 um or more against 0.036 um, `apb_clk` load back to 5.53 fF), ECO stage logs of runs 73 and 76 (in run 76 one rerouted net came inside a rule and was routed again)
   * - B6
     - No partition checksum of release 1.0.1 was committed, the partition stream differs in its dates on every build, and the partition's bench reads the spine's RTL.
     - moderate
     - The partition's database and netlist checksums and its stream's checksum with the dates masked are committed, `make signoff` checks them (`partition-released`), and the partition's sign-off runs again.
     - run 69 (`--record`), `partition-released` and `partition-released-reject`; the release run with `--release` is still to come
   * - B7
     - Release 1.1's abstract was not committed, so nothing could hold a rebuilt top to it.
     - moderate
     - Release 1.1's top LEF is committed as `views/kearsarge_ccb.lef` with a `[[rebuilt]]` entry, and `make signoff` writes the hand-off views before the top's sign-off.
     - sign-off `rebuilt` on the rebuilt top (run 74), against the view renewed from it
   * - B8
     - A project script checking rule spacing in the layout would be a home-made layout checker.
     - moderate
     - No spacing checker. The router holds the spacing (B5), and the closest approach is read from the database. The case that prompted it is not as described: both clock pin nets already had a double-spacing rule from the tree stage in releases 1.0.1 and 1.1 (`CTS_NDR_66`, `CTS_NDR_0`), and the fault lay in holding kept wires at drawn width.
     - as B5
   * - B9
     - A rebuild can't hold `apb_clk` within 1 ps of release 1.0.1, since a new spine placement and tree move it by more.
     - moderate
     - The same build's `apb_clk` load and arrivals are compared before and after its ECO stages (`5_2_route_clock_pins.rpt`, `6_final_clock_pins.rpt`).
     - run 73, integration notes
   * - B10
     - The global route had no overflow, yet the detailed route took 23 passes with the box's markers from pass 8 to 16, so a fix can't be judged at global route.
     - moderate
     - Each pass's markers in the box show the cause: the north station's fence kept every clock and delay buffer added for the station after placement just south of its edge. The fence is released once placement is done, and the fix is judged by a detailed route.
     - run 72 (cause and screen), run 73 (pass count and markers in the box), run 76 (15 passes with 2,148 delay buffers added at the global route)
   * - B11
     - Release 1.1's commit was not built from its own clean clone: the clone was made at `c1e362f` and moved to `f63ce3a` during the run.
     - minor
     - The README's release list says so, and the release 1.2 clone is not moved.
     - README
   * - B12
     - Equality of the folded trees with release 1.1's patched copy can't hold after the bench changes that settle the open points.
     - minor
     - The comparison is taken at the commit that folds the patches in (`78b7824`).
     - run 68
   * - B13
     - Moving the spine's mean arrival changes the latency that chip integration reads and the top's Liberty.
     - minor
     - The hand-off notes list it with the new figures.
     - integration and hand-off notes of release 1.2, still to be written from the release build
