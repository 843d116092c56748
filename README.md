# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after placement: partitions w0 to w3 and e0 to e3 (mirrored), spine with the north station (blue), row tap stations (green), register bus (purple) and south logic (orange)](doc/pictures/kearsarge_ccb_placed.png)

## Status

**Not signed off.** The RTL is frozen (its last change is commit `8c894af`), with the partition outline at 87.264 x 86.400 um and the die at 304.992 x 371.520 um (113,311 um2), as `doc/plan.rst` (Floorplan) records. Later RTL changes need a reason from a report, a review or a failing test.

The partition is routed to GDS with its views, and its whole sign-off run (run 25) passes every check but one: the static drop on VDD is 0.529% against the 0.5% share. An ECO rule that moved clock buffers onto the M5 strap beside the SRAMs (run 23) left it there, and a second rule that moved them past the strap did not route (run 26). The top is placed, scanned, clocked and globally routed on the partition's final abstract (run 21), but its detailed route was stopped after its first iteration left 8,116 violations in 107 minutes (run 24), so the top has no GDS and no sign-off run. The port budgets were rebudgeted once, from a flat timing run with the top at global route (`doc/plan.rst`, Budgets), and every group now lies within them. Every open item stands in `signoff/pending` with its figure.

Figures come from commit `aec33b3` for function (bench, mutants, coverage) and from the runs named in the table for layout (`runs/runs.csv`). Runs 21 to 26 used the flow of commit `0f2bf36`.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, partition | 0 or better | +23.2 ps | sign-off, run 25 |
| hold at FF, partition | 0 or better | +2.1 ps | sign-off, run 25 |
| slew, capacitance, clock slew, partition | Liberty and SDC limits, 60 ps clock slew | within (clock slew 58.7 ps in run 22) | sign-off, runs 22 and 25 |
| DRC, LVS, routing, partition | no class beyond a stock block's | pass (36 of 81 windows drawn) | sign-off, run 25 |
| static IR drop, partition | 0.5% | 0.529% VDD (miss), VSS within | sign-off, run 25 |
| setup and hold, top | 0 or better | +9.0 and +5.0 ps at global route (estimates) | run 21 |
| flat timing, func | 0 or better | setup +24.6 ps at SS, hold +0.4 ps at FF, top at global route (estimates) | `make flat-timing`, after run 23 |
| flat timing, shift | 0 or better | hold -44.8 ps at SS and -28.0 ps at FF on `core_rst_n` into its synchronizer (miss) | `make flat-timing`, after run 23 |
| port budgets after the rebudget | every group within | 9 of 9 groups within, top at global route | `doc/budgets.rst` |
| SLVT share | at most 35% of cells | 0% at both levels | `make slvt-share` on runs 21 and 23 |
| static IR drop, top | 2.5% | not run (no routed top) | |
| M6 drop between the top's stacks | within the 3% total with both levels | 0.602%; total not judged without the top's figure | `make m6-segments` |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload`, `+test=ppm` |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload` |
| partition size | about 24,500 cells, four SRAMs | 25,632 cells routed (20,854 at synthesis) | run 25 |
| spine size | about 16,000 cells | 14,108 at synthesis, 24,135 at global route with port buffers, 128 lockup latches and repair | runs 03, 21 |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 85% at the top, 90% and 90% at the partition | `signoff --only mutants`, run 25 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | `signoff --only coverage` |

SRAM-based figures rest on the macro's typical-only model and are estimates. The partition's clock tree puts its port registers within 25.6 ps of the mean arrival at SS (the plan allows 30 ps), and sign-off measured 33.8 ps in run 22.

Known weaknesses, beyond the pending rows:

- The top's grid script is meant to halve the M9 pitch over the SRAM columns, but pdngen places those straps as 0.4 um slivers along the die's west and east edges (run 21). The M6 check measures what this costs.
- The top's ECO stage (`flow/top/eco.tcl`, with `flow/top/shift_hold.tcl`) has run only as far as its shift-hold search, on the global-route checkpoint, which found the `core_rst_n` path above.
- The top's detailed route takes hours on the sparse spine (run 24). The next pass should take rows out of the spine where no cell stands.

![Partition after routing (run 23): the four SRAMs in facing pairs at the north and south edges, lane pins on the west edge, fabric and bus pins on the east edge](doc/pictures/ccb_partition_routed.png)

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ccb_pkg.sv` first |
| `sim/` | behavioural model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model; `model/make_cases.py` writes `tests/cases/` |
| `tests/` | cases the project writes, the four-state check, deliberate faults for the own checks, make fragments of the own checks |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/partition.mk` and `flow/top.mk` |
| `scripts/` | own checks: floorplan rules, SLVT share, scan shift simulation, flat timing and the budget table, the M6 drop between the top's stacks |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, port budgets, pictures |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off tool installed at `/opt/signoff`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the reference model still writes the committed cases, runs the four-state reset check, runs `signoff` lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, takes the partition through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan rules, `signoff --early`), and runs `signoff --early` on the top's synthesized netlist. It ends with a count of passed and failed steps and takes about 30 minutes.

Other targets:

    make partition              # partition from RTL to GDS and its views
    make top-gds                # top from RTL to GDS (needs the partition's views)
    make signoff                # every level to GDS, signoff at each level, and the own checks (hours, outside CI)
    make scan-shift-partition   # scan shift simulation; scan-shift-top likewise
    make flat-timing            # flat timing across both levels; budget-table writes doc/budgets.rst
    make m6-segments            # M6 drop between the top's via stacks, added to both levels' sign-off drops
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.
