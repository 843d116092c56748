# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after routing (run 31): partitions w0 to w3 and e0 to e3 (mirrored), spine with the north station (blue), row tap stations (green), register bus (purple) and south logic (orange)](doc/pictures/kearsarge_ccb_routed.png)

## Status

**Not signed off.** The RTL is frozen (its last change is commit `8c894af`), with the partition outline at 87.264 x 86.400 um and the die at 304.992 x 371.520 um (113,311 um2), as `doc/plan.rst` (Floorplan) records. Later RTL changes need a reason from a report, a review or a failing test.

Both levels were rebuilt from the committed flow into an empty build folder, with the same results as before. The partition (runs 32, 33) gives run 28's layout again, and its whole sign-off run (run 33) is OPEN: 26 checks pass, and only the clock slew stays open, where nine clock pins of one leaf reach 76.9 ps at TT against 60 ps because the leaf's buffer stands across an SRAM from its registers. An ECO that moved that buffer to its registers ran (run 32), but its reroute ran over the whole partition and ended with 412 spacing violations, so it was taken back out. The top (run 34) reaches GDS as in run 31, and its first whole sign-off run, in both modes, fails. Besides the partition's open item and the hold misses that the ECO of Vt swaps leaves (6.8 ps on a scan input), it found misses that no earlier run had looked for: two LVS shorts, a VDD drop that could not be computed because one power source lies on no VDD wire, 960 M7 shapes over the maximum width and three other DRC markers, 175 pins over the slew limit at SS on long spine nets, an unbuffered `scan_out[16]`, no port budgets for the scan ports, and the partition abstract's implant shapes, which differ from the final ones because the top was built on views written before the partition's ECO. Flat timing on the final views of both levels gives setup +19.8 ps and hold -6.8 ps at that scan input, and the port budget table, reset once before, now has two groups a few picoseconds under their early minimum (`doc/budgets.rst`). Every open item stands in `signoff/pending` with its figure.

Figures come from the runs named in the table (`runs/runs.csv`), each of which names the commit of its flow and configuration: function figures (bench, mutants, coverage) from the whole sign-off runs 33 (partition, files of commit `d367ae8`) and 34 (top, commit `a813074`), layout figures from the runs named in their rows. This README was written at the commit that adds run 34's record.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, partition | 0 or better | +19.8 ps | sign-off, runs 30 and 33 |
| hold at FF, partition | 0 or better | +4.4 ps | sign-off, runs 30 and 33 |
| slew, capacitance, partition | Liberty and SDC limits | within | sign-off, runs 30 and 33 |
| clock slew, partition | 60 ps at TT | 76.9 ps on 9 of 4,562 clock pins (miss) | sign-off, runs 30 and 33 |
| DRC, LVS, routing, partition | no class beyond a stock block's | pass | sign-off, runs 30 and 33 |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | sign-off, runs 30 and 33 |
| setup and hold, top | 0 or better | setup +80.6 ps at SS (an output to `scan_out[5]`), hold -6.8 ps at FF in func and shift on a scan input (miss) | sign-off, run 34 |
| slew, capacitance, top | Liberty and SDC limits | 175 pins over 320 ps at SS, worst 484.9 ps; `scan_out[16]` unbuffered (misses) | sign-off, run 34 |
| DRC, LVS, top | no class beyond a stock block's | 960 M7 width, 2 M4 spacing, 1 V4 spacing markers; 2 shorts (misses) | sign-off, run 34 |
| flat timing, func | 0 or better | setup +19.8 ps at SS, hold -6.8 ps at FF on a scan input of the fabric bus (miss), both levels final | `make flat-timing`, runs 33 and 34 |
| flat timing, shift | 0 or better | setup +746.3 ps at SS, hold -6.8 ps at FF on the same scan input (miss), both levels final | `make flat-timing`, runs 33 and 34 |
| port budgets after the reset | every group within | 7 of 9 groups within; every late figure within; earliest `lane_*` input -15.7 ps against -12, `fabric_*` output -41.3 ps against -40 (misses), both levels final | `doc/budgets.rst`, runs 33 and 34 |
| SLVT share | at most 35% of cells | 0% at both levels | `make slvt-share-partition`, `make slvt-share-top`, runs 33 and 34 |
| static IR drop, top | 2.5% | VSS 1.379%; VDD not computed, since one of its sources lies on no VDD wire (miss) | sign-off, run 34 |
| M6 drop between the top's stacks | within the 3% total with both levels | 0.602%, 0.850% with the partition's; the top's own not yet known | `make m6-segments`, on the top's global-route grid |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload`, `+test=ppm` |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload` |
| partition size | about 24,500 cells, four SRAMs | 25,771 cells routed (20,854 at synthesis) | runs 28 and 32 |
| spine size | about 16,000 cells | 14,108 at synthesis, 24,397 at global route with port buffers, 128 lockup latches, shift-hold buffers and repair | runs 03, 31, 34 |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 85% at the top, 90% and 90% at the partition | sign-off, runs 34 and 33 |
| coverage | 90% of lines and branches | 99.1% and 97.8% | sign-off, run 34 |
| scan shift | every chain loads, captures and unloads | 8 chains, 4,562 flops pass at the partition; 17 chains, 41,977 flops at the top | `make scan-shift-partition` on run 28, `make scan-shift-top` on run 34 |

SRAM-based figures rest on the macro's typical-only model and are estimates. The partition's clock tree puts its port registers within 23.3 ps of the mean arrival at SS in the flow (the plan allows 30 ps), and sign-off measured 29.4 ps in runs 30 and 33.

Known weaknesses, beyond the pending rows:

- The top's grid script is meant to halve the M9 pitch over the SRAM columns, but pdngen places those straps as 0.4 um slivers along the die's west and east edges (run 21). The M6 check measures what this costs.
- The top's ECO stage keeps to Vt swaps by default (`TOP_ECO_MODE=vt`) and lists the hold endpoints it leaves. Its `hold` and `full` modes insert delay buffers and end in a detailed route over the whole top, whose existing wires the router may rip up; neither has run to its end, and on the partition such a route ended with 412 violations (run 32).
- The top (runs 31 and 34) was built on partition views written before the partition's ECO stage, to start 45 minutes earlier; they match the final views in pins, M1 to M6 shapes and timing models but not in implant shapes, which sign-off's `macros` check finds, and `make top-gds` with the default views would rebuild the top from its floorplan.
- The top's detailed route took hours in run 24. With a V1 cut every 0.432 um on the spine's rails and the covered abstract, the first pass took 30 minutes at nine threads (run 31).
- The partition's ECO stage reroutes the whole block for any changed cell, and that reroute has stopped with DRT-1231 on untouched pins; it now retries after taking those nets out, and mends hold first by Vt swaps that need no reroute (run 28). Moving two clock leaf buffers (run 32) made it reroute the gated lane clocks' root nets against the rails and end with 412 spacing violations, so the clock slew of one leaf stays open.
- Mutants that survive the bench have no sharper test yet: at the partition `lane_slip_count` bit 14 stuck at 0 (16,384 slips before it shows), `reg_addr_port[4]` stuck at 0, one elastic buffer entry's start flag stuck at 0, `!read_next` stuck at 1 in the rate compensation's send, and `aligned` stuck at 1 in the frame aligner's restart (run 33); at the top three control mutants survive (run 34), among them `u_sram.read_enable` stuck at 1 in the elastic buffer and a constant bit of the hyperframe count.

![Partition after routing (run 28): the four SRAMs in facing pairs at the north and south edges, lane pins on the west edge, fabric and bus pins on the east edge](doc/pictures/ccb_partition_routed.png)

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
