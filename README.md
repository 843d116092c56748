# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after placement: partitions w0 to w3 and e0 to e3 (mirrored), spine with the north station (blue), row tap stations (green), register bus (purple) and south logic (orange)](doc/pictures/kearsarge_ccb_placed.png)

## Status

**Not signed off.** The RTL, testbench, reference model and constraints are complete, and the function checks pass at both levels. The partition has reached GDS with its hand-off views and one whole sign-off run, which left setup, hold, slew, clock slew and M4 pin spacing misses (run 07). A second pass with the fixes (run 14, flow of commit e38b23e) is routed and extracted with setup, hold, slew and clock slew clean in a partial sign-off run, but its DRC was not finished and it is not yet the default build. The top has reached global route on the first pass's views; its detailed routing, GDS and sign-off run are not done (run 20). RTL freeze has not been declared. Every open item stands in `signoff/pending` with its figure.

Figures come from commit `aec33b3` for function (bench, mutants, coverage) and from the runs named in the table for layout (see `runs/runs.csv`).

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, partition | 0 or better | -15.0 ps after routing (run 07); +21.6 ps in the second pass (run 14) | runs 07, 14 |
| hold at FF, partition | 0 or better | -4.4 ps after routing (run 07); +8.7 ps in the second pass (run 14) | runs 07, 14 |
| slew and clock slew, partition | Liberty and SDC limits, 60 ps clock slew at TT | 9 and 24 pins over (run 07); clean in the second pass (run 14) | runs 07, 14 |
| setup at SS, top | 0 or better | +9.8 ps at global route (estimated parasitics) | run 11 |
| hold at FF, top | 0 or better | +5.0 ps at global route (estimated parasitics) | run 11 |
| flat timing, both levels | 0 or better | not yet run on final views of both levels | `make flat-timing` |
| SLVT share | at most 35% of cells | 0% at both levels | `make slvt-share` |
| static IR drop, partition | 0.5% | 0.49% VDD, 0.46% VSS (estimate: the SRAM model is typical only) | partition sign-off, run 07 |
| static IR drop, top | 2.5% | not yet run | |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload`, `+test=ppm` |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload` |
| fill-tracking decision | one cycle | one cycle by construction, not the worst path at placement | run 02 |
| partition size | about 24,500 cells, four SRAMs | 24,940 cells routed, 25,632 in the second pass (20,858 at synthesis) | runs 01, 07, 14 |
| spine size | about 16,000 cells | 14,108 at synthesis, 24,147 at global route with port buffers, 128 lockup latches and repair | runs 03, 11 |
| mutants | 85% of 30, 70% of 20 in control logic | 100% and 85% | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.1% and 97.8% | `signoff --only coverage` |

The partition's outline is 87.264 x 86.400 um and the die 304.992 x 371.520 um, both smaller than the plan's first estimate because the partition came out smaller than estimated (`runs/01_trial_synthesis.rst`). SRAM-based figures rest on the macro's typical-only model and are estimates.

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
| `scripts/` | own checks: floorplan rules, SLVT share, scan shift simulation, flat timing and the budget table |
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
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.
