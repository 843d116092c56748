# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

![Top level after placement](doc/pictures/kearsarge_ccb_placed.png)

## Status

**Not signed off.** The design is at the trial-netlist stage: the full RTL, the testbench, the reference model and the constraints are in place, and both levels are synthesized and placed at the real clock. Routing, GDS and a whole sign-off run are in progress and not yet landed. The figures below come from commit `24f1405` unless a row names another.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, both levels | 0 or better | partition +86.4 ps, spine +40.7 ps at placement, ideal clocks | `runs/02_first_placement.rst` |
| hold at FF | 0 or better | not yet measured with a clock tree | |
| SLVT share | at most 35% of cells | 0% at both levels after placement | `make slvt-share` |
| static IR drop | 0.5% partition, 2.5% top | not yet run | |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | see the bench figures | `+test=workload` |
| throughput | 0.346955 blocks per cycle per lane | see the bench figures | `+test=workload` |
| partition size | about 24,500 cells, four SRAMs | 20,858 cells at synthesis, 18,617 placed | `runs/01_trial_synthesis.rst` |
| spine size | about 16,000 cells | 14,108 cells at synthesis | `runs/01_trial_synthesis.rst` |

Open items stand in `signoff/pending` and `tb/pending` with their figures.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ccb_pkg.sv` first |
| `sim/` | behavioural model of the SRAM macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model; `model/make_cases.py` writes `tests/cases/` |
| `tests/` | cases the project writes, the four-state check, deliberate faults for the own checks |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/partition.mk` and `flow/top.mk` |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, pictures |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off tool on this machine, `/opt/signoff`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model cases check, the four-state reset check, `signoff` lock, design, bench and mutants at both levels, the partition flow through global placement with its checks, `signoff run --early` at both levels, and the floorplan rule check, and ends with a count of passed and failed steps.

Other targets:

    make partition-place        # partition from RTL to placement
    make top-place              # top from RTL to placement
    make cases                  # rewrite tests/cases from the model
    make signoff                # every level to GDS and the whole sign-off (hours, outside CI)

`build/` holds every output; make it a link to a folder outside the checkout if you like.
