# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after routing (run 43), drawn from its GDS: M2 to M7, the eight partitions in two columns and the spine between them](doc/pictures/kearsarge_ccb_layout.png)

## Status

**Not signed off.** The lane partition is signed off: its whole sign-off run on the rebuilt partition (run 39) gives SIGNOFF PASS, and SIGNOFF PASS under `--release` (run 42). The top, rebuilt on the partition's final views (run 43), is routed with no violation and its whole sign-off run (run 45) fails in one check only: hold at FF misses by 0.7 ps at one endpoint, in both modes. Every other check of the top passes, the LVS, DRC, static IR, slew and port buffer misses of run 34 among them. Release 1.0 is not cut.

Run 45's verdict is `SIGNOFF FAIL kearsarge_ccb (not signed off): 29 passed; failed: slack`. The run read `signoff/pending` when it started, before the two hold rows were written from the flow's final extraction; with the rows now in `signoff/pending`, the same results stand as open items, and no check of the top fails outside them.

The RTL is frozen (its last change is commit `8c894af`), with the partition outline at 87.264 x 86.400 um (7,539.6 um2, goal at most 7,540) and the die at 304.992 x 371.520 um (113,311 um2), as `doc/plan.rst` (Floorplan) records.

What is open:

- Hold at FF, -0.7 ps at `u_fabric_bus.g_station_north[19].station_block[48]/D`, launched by the row 0, lane 7 tap `tap_block[48]` (sign-off run 45, and the flat timing run). After routing, the taps into that station were 8.6 ps short; the ECO stage's Vt swaps (to RVT, the slowest flavour) mended all but this one. A delay buffer needs the top's buffer ECO, whose held-wire reroute still stops in its second pass (run 44), so the top's ECO keeps to Vt swaps.
- Port budgets: `lane_*` inputs reach -13.3 ps at their earliest against a minimum of -12 (run 34: -15.7); every other group is within, `fabric_*` outputs now at -29.5 ps against -40 (`doc/budgets.rst`). The clock tree's balance stops short of its aim (the partitions' registers sit 19.5 ps after the spine's at SS and 22.3 ps at FF in its estimate), which costs the early lane figure; see the known weaknesses.
- Release 1.0: it needs one `make signoff` from a clean checkout and `--release` at both levels, and neither has been run.

What changed since run 34, and what it closed:

- Partition clock slew. A leaf of lane 1's gated fabric clock had its buffer across the lane's SRAM from nine of its ten registers. The clock tree script now gives every group of sinks across an SRAM its own copy of the leaf buffer (13 leaves in the rebuild, run 38). Sign-off reads 53.8 ps at TT against 60 (run 39).
- ECO reroute. The ECO stage holds every untouched wire as fixed special wiring and routes only the nets it touched: 2 nets in about three minutes and 0 violations on the routed partition, with the other 25,876 wires unchanged (run 36), and the same in the partition's own ECO (run 38). At the top, a full repair on run 34 (259 cells) leaves 5 M2 shorts against held wires after the first pass, and the second pass stops with DRT-0218 (runs 40 and 44).
- Partition edge. Signal pins are drawn in full, and the abstract's 0.5 um edge ring is taken from the stream with cuts and supply rails and no obstruction within 50 nm of a pin's ends. Run 34's two LVS shorts and its M4 and V4 spacing markers at the edge are gone: `lvs` and `drc` pass (run 45).
- Top power grid. The M6-to-M9 stacks are four cuts wide, so every M7 landing is 0.630 um at most (960 `M7.W.2` markers in run 34). The SRAM pair M9 straps are drawn after pdngen (56 straps with 448 vias to M8), and the bump feed points lie only on straps 1 um wide or more (880 on VDD, 830 on VSS). Static IR: 1.29% on VDD and 1.53% on VSS against 2.5% (run 45).
- Top repair before routing. Wires are split at 100 um and slew and capacitance repaired with 20% of margin, because the global-route estimate read run 34's worst net at 274 ps where extraction read 485; scan inputs are buffered to 15 ps of hold, because the estimate was up to 28.6 ps optimistic there; `scan_out[16]` has its port buffer. `electrical` passes (run 45).
- Top clock tree. The partition trunk is routed at double spacing and the layer's default width: double width, in none of the layers' width tables, left nine M5 rectangle-only markers that the router never cleared (run 41). Its stages are 30 um apart with a buffer on each side of every row, so that buffers carry most of its delay and it tracks the spine tree from SS to FF (corner gap 2.8 ps, against 11.9 ps without; run 43). The partitions' clock pins spread 2.0 ps at SS in the tree's estimate (8.8 ps on run 34's extracted route).
- Scan port budgets in `func` are in the locked limits now, and the SDC gives the core scan ports 376.4 ps (40% of the period).
- Bench. Three partition mutants that survived run 33 are caught now (slip counter bit 14, entry 31's start flag, the aligner's restart); three survivors are argued equivalent in `doc/plan.rst` (Verification), `reg_addr_port[4]` cannot be reached from the top bench, and the hyperframe wrap is caught only by the long run `+test=radio_frame`, which sign-off does not run (run 35).

Figures come from the runs named in the table (`runs/runs.csv`), each of which names the commit of its flow and configuration. This README was written at the commit that adds it. Every partition figure comes from runs 38, 39 and 42 (flow and configuration of commits `ea3074a` to `57b5463`), and the top's from runs 43 (commit `629527f`) and 45 (sign-off of run 43, configuration at the commit that adds this README).

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, partition | 0 or better | +16.7 ps (worst over modes and corners) | sign-off, runs 39 and 48 |
| hold at FF, partition | 0 or better | +4.7 ps | sign-off, runs 39 and 48 |
| clock slew, partition | 60 ps at TT | 53.8 ps at worst | sign-off, runs 39 and 48 |
| slew, capacitance, DRC, LVS, routing, partition | Liberty and SDC limits, no class beyond a stock block's | pass | sign-off, runs 39 and 48 |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | sign-off, runs 39 and 48 |
| die area, partition | at most 7,540 um2 | 7,539.6 um2 | sign-off, runs 39 and 48 |
| setup, top | 0 or better | +13.9 ps (worst over modes and corners) | sign-off, run 45 |
| hold at FF, top | 0 or better | -0.7 ps at one endpoint of 13,861, func and shift (miss) | sign-off, run 45 |
| slew, capacitance, top | Liberty and SDC limits | pass | sign-off, run 45 |
| DRC, LVS, top | no class beyond a stock block's | pass (router: 0 violations after 23 passes) | sign-off, run 45; route, run 43 |
| static IR drop, top | 2.5% | 1.29% VDD, 1.53% VSS | sign-off, run 45 |
| M6 drop between the top's stacks | within the 3% total with both levels | 0.602% worst M6 segment; 2.385% in all with both levels' own drops (within 3%) | `make m6-segments`, runs 43 and 45 |
| flat timing, both levels | 0 or better | setup +23.8 ps at SS; hold -0.7 ps at FF in func and shift, the same endpoint as sign-off's (miss) | `make flat-timing`, runs 38 and 43 |
| port budgets | every group within | 8 of 9 groups within; `lane_*` inputs -13.3 ps against -12 at their earliest (miss) | `doc/budgets.rst`, runs 38 and 43 |
| die area, top | at most 113,311 um2 | 113,311 um2 | outline of RTL freeze |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload`, `+test=ppm`, runs 35 and 39 |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload`, runs 39 and 48 |
| partition size | about 24,500 cells, four SRAMs | 25,639 cells placed (20,854 at synthesis) | runs 39 and 48 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 96.7% and 95% (runs 39 and 48); top 100% and 85% (runs 34 and 35; pass again in run 45) | sign-off |
| coverage | 90% of lines and branches | top 99.1% and 97.8% (run 35; pass again in run 45); partition 99.6% and 98.1% (runs 39 and 48) | sign-off |
| SLVT share | at most 35% of cells | 0% at the partition (runs 38 and 46); 0% at the top (run 43) | `make slvt-share-partition`, `make slvt-share-top` |
| scan shift | every chain loads, captures and unloads | 8 chains, 4,562 flops pass at the partition (runs 38 and 46); 17 chains, 41,977 flops pass at the top (run 43) | `make scan-shift-partition`, `make scan-shift-top` |

SRAM-based figures rest on the macro's typical-only model and are estimates.

Known weaknesses, beyond the pending rows:

- The top's ECO modes `hold` and `full` end in the held-wire reroute, which keeps M2 shorts between new buffers and held wires after its first pass on run 34's routed top, and whose second pass stops with DRT-0218 on a released net (runs 40 and 44). Until that is solved the top cannot take a delay buffer after routing, which is what its last hold miss needs.
- The clock tree's balance sizes its buffer chain from the first buffer's step (32.5 ps), though the later buffers each move less, so it stopped 19.5 ps short at SS where it aims at half a buffer (run 43).
- The top's detailed route takes 3 h 25 min at twelve threads (run 43, 23 passes), against 2 h 6 min at eight for run 34; most markers from pass 8 to 16 lay in one box of 20 x 10 um where the north station's gated clock nets meet the taps of row 0 and the fabric pins of `u_partition_e0`. The same place holds the last hold miss.
- The global-route estimate reads slew low on long resistive wires (274 ps against 485 extracted on one net of run 34) although the layer resistance and capacitance agree with extraction within a few percent (run 37). The cause was not found; the flow splits wires at 100 um instead.
- The top's stream holds every shape twice in 85 standard cells under the partition (the kit's GDS is merged again into cells the partition's GDS already brings), as the hand-off check reports. Sign-off's DRC and LVS pass on it (run 45), but it has not been looked at further.
- `reg_addr_port[4]` stuck at 0 survives at the partition: the top bench never drives that bit of the partition's register address. The hyperframe wrap mutant at the top is caught only by `+test=radio_frame` (about 4 minutes), which is started by hand.

![Partition after routing (run 38): the four SRAMs in facing pairs at the north and south edges, lane pins on the west edge, fabric and bus pins on the east edge](doc/pictures/ccb_partition_routed.png)

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ccb_pkg.sv` first |
| `sim/` | behavioural model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model; `model/make_cases.py` writes `tests/cases/` |
| `tests/` | cases the project writes, the four-state check, deliberate faults for the own checks, make fragments of the own checks |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/partition.mk`, `flow/top.mk` and `flow/handoff.mk` |
| `scripts/` | own checks: floorplan rules, SLVT share, scan shift simulation, flat timing and the budget table, the M6 drop between the top's stacks, the clock figures of the integration notes, the layer RC fit |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, hand-off views, design review, port budgets, pictures |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`), and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off tool installed at `/opt/signoff`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the reference model still writes the committed cases, runs the four-state reset check, runs `signoff` lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, takes the partition through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan rules, `signoff --early`), and runs `signoff --early` on the top's synthesized netlist. It ends with a count of passed and failed steps and takes about 20 minutes.

Other targets:

    make partition              # partition from RTL to GDS and its views
    make top-gds                # top from RTL to GDS (needs the partition's views)
    make top-bumps              # bump feed points of the sign-off configuration, from the top's grid
    make signoff                # every level to GDS, signoff at each level, and the own checks (hours, outside CI)
    make handoff                # hand-off views of both levels, each read back (doc/handoff.rst)
    make scan-shift-partition   # scan shift simulation; scan-shift-top likewise
    make flat-timing            # flat timing across both levels; budget-table writes doc/budgets.rst
    make m6-segments            # M6 drop between the top's via stacks, added to both levels' sign-off drops
    make partition-eco-trial    # the ECO reroute tried on the routed partition (run 36)
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.
