# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after routing (run 53), drawn from its GDS: M2 to M7, the eight partitions in two columns and the spine between them](doc/pictures/kearsarge_ccb_layout.png)

## Status

**Signed off. Release 1.0 is commit `481e649`.** One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit built both levels, and `signoff run --release` gives SIGNOFF PASS at both: `ccb_partition` with 29 checks and `kearsarge_ccb` with 31, `record` included, with `signoff/pending` empty (run 55, `runs/55_release.rst`). Flat timing is closed in both modes at SS and FF, every port budget group is within, the own checks pass, and the hand-off views are built and read back in the same run.

The release build has the checksums of the working builds: the partition's final database, LEF and Liberty views those of run 46, the top's routed database, final netlist and DEF those of run 53. Its sign-off runs give the figures of runs 48 and 54 (`record` holds them within 2%, and setup, hold, power and wire length are equal), so the figures below, measured on runs 46, 48, 53 and 54, are the release's.

The RTL is frozen (its last change is commit `8c894af`), with the partition outline at 87.264 x 86.400 um (7,539.6 um2, goal at most 7,540) and the die at 304.992 x 371.520 um (113,311 um2), as `doc/plan.rst` (Floorplan) records.

What is open: nothing in the sign-off list. The known weaknesses below stay.

What runs 53 and 54 closed:

- Top spacing at the north station. Run 47's five delay buffers were routed beside held wires, and sign-off run 50 found 13 `drc` and 33 `routing` markers in that box. Each of the last six hold paths there has one inverter between the lane 7 tap register of row 0 and the north station register, so the ECO now also swaps the combinational cells on the data paths still under 2 ps of hold to the RVT cell of their footprint (six INVx1), and adds no cell and no wire: hold +2.1 ps at FF with the detailed route as it stands (run 53). Sign-off passes `drc` and `routing` with every other check (run 54).

What runs 46 to 52 closed (run 47's delay buffers are gone again since run 53):

- Top hold. The ECO's reroute now releases the held wires within 0.5 um of each new cell into its first pass, with the guides of the first global route. On the routed partition, ten delay buffers with every other wire held left one M2 short and then stopped in the second pass with DRT-0218, as the top had (runs 40 and 44); with the margin they routed clean in one pass (run 49). On the top, five delay buffers at the north station took hold from -0.7 ps to +1.8 ps, with 131 nets rerouted and no router violation (run 47), so the ECO runs in `hold` mode by default.
- Port budgets. Partition inputs within 3 ps of their group's earliest arrival get their drivers (the lane inputs' port buffers) swapped to RVT, with no new wire: 982 drivers, and `lane_*` inputs now come at -11.4 ps at their earliest against -12 (run 43: -13.3). Every group is within (`doc/budgets.rst`).
- Flat timing closed in both modes: setup +23.8 ps at SS, hold +1.8 ps at FF (runs 46 and 47).
- The top's stream reads the kit cells that the partition uses from the partition's stream only, so the cells under `ccb_partition` that hold a shape twice fell from 86 to 25 (`make handoff`, run 47). The hand-off views of both levels are built from runs 46 and 47 and read back (`doc/handoff.rst`).

What changed from run 34 to run 45, and what it closed:

- Partition clock slew. A leaf of lane 1's gated fabric clock had its buffer across the lane's SRAM from nine of its ten registers. The clock tree script now gives every group of sinks across an SRAM its own copy of the leaf buffer (13 leaves in the rebuild, run 38). Sign-off reads 53.8 ps at TT against 60 (run 39).
- ECO reroute. The ECO stage holds every untouched wire as fixed special wiring and routes only the nets it touched: 2 nets in about three minutes and 0 violations on the routed partition, with the other 25,876 wires unchanged (run 36), and the same in the partition's own ECO (run 38). At the top, a full repair on run 34 (259 cells) leaves 5 M2 shorts against held wires after the first pass, and the second pass stops with DRT-0218 (runs 40 and 44).
- Partition edge. Signal pins are drawn in full, and the abstract's 0.5 um edge ring is taken from the stream with cuts and supply rails and no obstruction within 50 nm of a pin's ends. Run 34's two LVS shorts and its M4 and V4 spacing markers at the edge are gone: `lvs` and `drc` pass (run 45).
- Top power grid. The M6-to-M9 stacks are four cuts wide, so every M7 landing is 0.630 um at most (960 `M7.W.2` markers in run 34). The SRAM pair M9 straps are drawn after pdngen (56 straps with 448 vias to M8), and the bump feed points lie only on straps 1 um wide or more (880 on VDD, 830 on VSS). Static IR: 1.29% on VDD and 1.53% on VSS against 2.5% (run 45).
- Top repair before routing. Wires are split at 100 um and slew and capacitance repaired with 20% of margin, because the global-route estimate read run 34's worst net at 274 ps where extraction read 485; scan inputs are buffered to 15 ps of hold, because the estimate was up to 28.6 ps optimistic there; `scan_out[16]` has its port buffer. `electrical` passes (run 45).
- Top clock tree. The partition trunk is routed at double spacing and the layer's default width: double width, in none of the layers' width tables, left nine M5 rectangle-only markers that the router never cleared (run 41). Its stages are 30 um apart with a buffer on each side of every row, so that buffers carry most of its delay and it tracks the spine tree from SS to FF (corner gap 2.8 ps, against 11.9 ps without; run 43). The partitions' clock pins spread 2.0 ps at SS in the tree's estimate (8.8 ps on run 34's extracted route).
- Scan port budgets in `func` are in the locked limits now, and the SDC gives the core scan ports 376.4 ps (40% of the period).
- Bench. Three partition mutants that survived run 33 are caught now (slip counter bit 14, entry 31's start flag, the aligner's restart); three survivors are argued equivalent in `doc/plan.rst` (Verification), `reg_addr_port[4]` cannot be reached from the top bench, and the hyperframe wrap is caught only by the long run `+test=radio_frame`, which sign-off does not run (run 35).

Figures come from the runs named in the table (`runs/runs.csv`), each of which names the commit of its flow and configuration. This README was written at the commit that adds it; release 1.0 is commit `481e649` (run 55). Every partition figure comes from runs 38, 39 and 42 (flow and configuration of commits `ea3074a` to `57b5463`), repeated by runs 46 and 48 (commit `c38a27d`); the top's come from run 53 (run 47's detailed route, commit `19b9dd9`, with the ECO and stream of commit `3924a21`) and its sign-off run 54 (configuration of commit `3924a21`), except where a row names another run.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, partition | 0 or better | +16.7 ps (worst over modes and corners) | sign-off, runs 39 and 48 |
| hold at FF, partition | 0 or better | +4.7 ps | sign-off, runs 39 and 48 |
| clock slew, partition | 60 ps at TT | 53.8 ps at worst | sign-off, runs 39 and 48 |
| slew, capacitance, DRC, LVS, routing, partition | Liberty and SDC limits, no class beyond a stock block's | pass | sign-off, runs 39 and 48 |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | sign-off, runs 39 and 48 |
| die area, partition | at most 7,540 um2 | 7,539.6 um2 | sign-off, runs 39 and 48 |
| setup, top | 0 or better | +13.9 ps (worst over modes and corners) | sign-off, run 54 |
| hold at FF, top | 0 or better | +2.1 ps, func and shift (run 45: -0.7 ps) | sign-off, run 54 |
| slew, capacitance, top | Liberty and SDC limits | pass | sign-off, run 54 |
| DRC, LVS, routing, top | no class beyond a stock block's | pass (run 50, with run 47's delay buffers: 13 DRC and 33 routing markers at the north station) | sign-off, run 54 |
| static IR drop, top | 2.5% | 1.29% VDD, 1.53% VSS | sign-off, run 54 |
| M6 drop between the top's stacks | within the 3% total with both levels | 0.602% worst M6 segment; 2.385% in all with both levels' own drops (within 3%) | `make m6-segments`, runs 48, 53 and 54 |
| flat timing, both levels | 0 or better | setup +23.8 ps at SS; hold +2.1 ps at FF in func and shift | `make flat-timing`, runs 46 and 53 |
| port budgets | every group within | 9 of 9 groups within; `lane_*` inputs -11.4 ps against -12 at their earliest | `doc/budgets.rst`, runs 46 and 53 |
| die area, top | at most 113,311 um2 | 113,311 um2 | outline of RTL freeze |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload`, `+test=ppm`, runs 35 and 39 |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload`, runs 39 and 48 |
| partition size | about 24,500 cells, four SRAMs | 25,639 cells placed (20,854 at synthesis) | runs 39 and 48 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 96.7% and 95% (runs 39 and 48); top 100% and 85% (runs 34, 35, 45, 50 and 54) | sign-off |
| coverage | 90% of lines and branches | top 99.1% and 97.8% (runs 35, 45, 50 and 54); partition 99.6% and 98.1% (runs 39 and 48) | sign-off |
| SLVT share | at most 35% of cells | 0% at the partition (runs 38 and 46); 0% at the top (runs 43, 47 and 53) | `make slvt-share-partition`, `make slvt-share-top` |
| scan shift | every chain loads, captures and unloads | 8 chains, 4,562 flops pass at the partition (runs 38 and 46); 17 chains, 41,977 flops pass at the top (runs 43, 47 and 53) | `make scan-shift-partition`, `make scan-shift-top` |

SRAM-based figures rest on the macro's typical-only model and are estimates.

Known weaknesses (the pending list is empty):

- The ECO's held-wire reroute stops in a second pass with DRT-0218 whenever its first pass leaves a violation (run 49), and the router does not hold rerouted wires to its corner and end-of-line rules against held wires, which it sees as special wiring (run 50). The top's ECO now needs no reroute (run 53), but a later ECO that adds cells at the top would meet both again; the partition's own ECO reroutes two nets and passes sign-off (runs 38 and 46).
- The clock tree's balance sizes its buffer chain from the first buffer's step (32.5 ps), though the later buffers each move less, so it stopped 19.5 ps short at SS where it aims at half a buffer (runs 43 and 47). The early lane budget is met by slower port drivers instead, with 0.6 ps to spare.
- The top's detailed route takes 23 passes (1 h 50 min at twelve threads on a machine with little else to do, runs 47 and 55; 3 h 25 min beside other runs, run 43); most markers from pass 8 to 16 lay in one box of 20 x 10 um where the north station's gated clock nets meet the taps of row 0 and the fabric pins of `u_partition_e0`. The same place held the last hold miss and the spacing markers of run 50.
- The global-route estimate reads slew low on long resistive wires (274 ps against 485 extracted on one net of run 34) although the layer resistance and capacitance agree with extraction within a few percent (run 37). The cause was not found; the flow splits wires at 100 um instead.
- In the top's stream 25 cells under the partition hold a shape more than once, against 16 in the partition's own stream (most likely via cells that the top's DEF and the partition's stream both define); not looked at further (`doc/handoff.rst`).
- The top's sign-off mutants leave the three control survivors of run 34 (85% against 70%, run 50): the SRAM read enable stuck at 1 and the aligner's `sparse_count` term are argued equivalent in `doc/plan.rst` (Verification), and the hyperframe wrap constant is caught only by the long run `+test=radio_frame`.
- `reg_addr_port[4]` stuck at 0 survives at the partition: the top bench never drives that bit of the partition's register address. `+test=radio_frame` (about 4 minutes) is started by hand, not by sign-off.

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

It checks that the reference model still writes the committed cases, runs the four-state reset check, runs `signoff` lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, takes the partition through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan rules, `signoff --early`), and runs `signoff --early` on the top's synthesized netlist. It ends with a count of passed and failed steps; in a clean clone of commit `68686d3` it took 11 minutes 27 seconds on this machine.

Other targets:

    make partition              # partition from RTL to GDS and its views
    make top-gds                # top from RTL to GDS (needs the partition's views)
    make top-bumps              # bump feed points of the sign-off configuration, from the top's grid
    make signoff                # every level to GDS, signoff at each level, the own checks and the hand-off views
                                # (about four hours, outside CI); SIGNOFF_FLAGS=--release for release runs
    make handoff                # hand-off views of both levels, each read back (doc/handoff.rst)
    make scan-shift-partition   # scan shift simulation; scan-shift-top likewise
    make flat-timing            # flat timing across both levels; budget-table writes doc/budgets.rst
    make m6-segments            # M6 drop between the top's via stacks, added to both levels' sign-off drops
    make partition-eco-trial    # the ECO reroute tried on the routed partition (run 36)
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.
