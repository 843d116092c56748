# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

<img src="doc/pictures/kearsarge_ccb_layout.png" alt="ECO top of release 1.1 after routing, drawn from its GDS: M2 to M7, the eight partitions in two columns and the spine between them" width="360">

## Status

**Signed off. Release 1.1 is commit `f63ce3a`.** It is release 1.0.1 (commit `b19df6a`) with the time capture registers `CAPTURE_FRAME` and `CAPTURE_POSITION` added to the spine as a functional ECO on the released routed top (`doc/plan.rst`, Time capture change; `eco/time_capture/`). One `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, with an empty build folder, rebuilt both levels of release 1.0.1 from RTL to GDS, found the rebuilt top's routed database equal to release 1.0.1's by its checksum, applied the ECO and passed all 14 steps in 4 h 58 min (run 67, `runs/67_release_1_1.rst`). The clone was made at `c1e362f` and moved forward to `f63ce3a` while its top was being routed. The commit between them adds only run 66's record and its row in `runs/signoff.csv`, which the release's record check reads. `signoff run --release` gives SIGNOFF PASS at `ccb_partition` with 29 checks and at the ECO top (`signoff/kearsarge_ccb_capture.toml`) with 32, `frozen`, `goals` and `record` included. Every own check passes on the ECO top in the same run, and its hand-off views are written and read back. The figures below are run 67's.

The partition and the top's outline, pins, placement, clock tree and abstract are those of release 1.0.1. The ECO adds 143 cells (134 in the splice, 9 repair buffers), removes and moves none, and reroutes 432 nets with every other wire kept as released. Chip integration reads `doc/integration.rst` and `doc/handoff.rst`, which say which hand-off views changed. `runs/` holds the run table and a record of each run that decided something.

| target | specification | measured | source |
|---|---|---|---|
| setup, partition | 0 or better | +16.7 ps, worst over modes and corners | sign-off, run 67 |
| hold at FF, partition | 0 or better | +4.7 ps | sign-off, run 67 |
| clock slew, partition | 60 ps at TT | 53.8 ps at worst | sign-off, run 67 |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | sign-off, run 67 |
| die area, partition | at most 7,540 um2 | 7,539.6 um2 | sign-off, run 67 |
| setup, top | 0 or better | +14.0 ps, worst over modes and corners | sign-off, run 67 |
| hold at FF, top | 0 or better | +2.1 ps, func and shift | sign-off, run 67 |
| slew, capacitance, DRC, LVS, routing, both levels | Liberty and SDC limits, no class beyond a stock block's | pass | sign-off, run 67 |
| static IR drop, top | 2.5% | 1.29% VDD, 1.53% VSS | sign-off, run 67 |
| IR drop, both levels with the M6 segments between the top's stacks | 3% | 2.385% at worst | `make m6-segments-capture`, run 67 |
| flat timing, both levels | 0 or better | setup +24.1 ps at SS, hold +2.1 ps at FF, func and shift | `make flat-timing-capture`, run 67 |
| port budgets | every group within | 9 of 9 groups within, `lane_*` inputs -11.7 ps against -12 at their earliest | `doc/budgets.rst`, run 67 |
| die area, top | at most 113,311 um2 | 113,311 um2 | outline of RTL freeze |
| ECO goals | no released cell moved or removed; added cells and rerouted nets within the bounds of `doc/plan.rst` | 0 moved, 0 removed, 143 added (at most 180), 432 nets rerouted (at most 500) | sign-off `frozen` and `goals`, run 67 |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload` and `+test=ppm`, run 67 |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload`, run 67 |
| partition size | about 24,500 cells, four SRAMs | 25,639 cells placed | sign-off, run 67 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 96.7% and 95%, top 100% and 85% | sign-off, run 67 |
| coverage | 90% of lines and branches | top 99.1% and 97.9%, partition 99.6% and 98.1% | sign-off, run 67 |
| SLVT share | at most 35% of cells | 0% at both levels | `make slvt-share-partition`, `make slvt-share-capture`, run 67 |
| scan shift | every chain loads, captures and unloads | partition 8 chains and 4,562 flops, top 17 chains and 42,013 flops | `make scan-shift-partition`, `make scan-shift-capture`, run 67 |
| hyperframe wrap | counter wraps from 149 to 0 | passes, 151 hyperframes on every lane | `make capture-radio-frame`, run 67 |

SRAM-based figures rest on the macro's typical-only model and are estimates.

## What is open

Nothing is in the sign-off list, and `signoff/pending` is empty. Known weaknesses:

- The ECO's clock arrival report (`make capture-clock-shift`) covers the registers on the seven clock leaves that took new registers: the largest shift is 6.0 ps at SS, and their paths keep 111.9 ps of setup and 14.4 ps of hold. It does not cover clock nets that the ECO did not edit. One rerouted net now runs beside the wire from the `apb_clk` pin to its root buffer, which makes every `apb_clk` register 8.0 ps later at SS and 3.8 ps later at FF than in release 1.0.1. Sign-off's slack and clocks checks pass with it, and `doc/integration.rst` gives the new `apb_clk` figures.
- The capture test reads the registers only through APB, so it cannot tell a capture that loads 0 before the time base starts from one that does not load at all. The frame number of a `free_run` start is not specified.
- The router holds the kept clock wires, which have a double-spacing rule, as plain fixed wiring, so a rerouted wire may stand at single spacing beside one. Sign-off's drc and routing checks pass, but nothing checks the double spacing. The drc check runs its deck on 236 of the die's 1,178 windows.
- The released ECO stage (`flow/common/eco.tcl`) still has the held-wire reroute limits of runs 49 and 50. The time capture ECO routes with `eco/time_capture/reroute.tcl` instead (runs 58 to 62): a global route of every net not held gives the changed nets guides, access points are computed afresh before each pass, and the router's checker runs against the held wires.
- The clock tree's balance sizes its buffer chain from the first buffer's step, so it stopped 19.5 ps short at SS where it aims at half a buffer (run 53). The early lane budget is met by slower port drivers instead, with 0.3 ps to spare on the ECO top.
- The top's detailed route takes 23 passes (about 2 hours at twelve threads). Most late markers lie in one box of 20 x 10 um where the north station's gated clock nets meet the taps of row 0 and the fabric pins of `u_partition_e0`.
- The global-route estimate reads slew low on long resistive wires (274 ps against 485 ps extracted on one net of run 34), although layer resistance and capacitance agree with extraction. The cause was not found, and the flow splits wires at 100 um instead.
- Three control mutants survive at the top (85% against 70%). The SRAM read enable stuck at 1 and the aligner's `sparse_count` term are argued equivalent in `doc/plan.rst` (Verification), and the hyperframe wrap constant is caught only by the long run `+test=radio_frame`, which `make signoff` runs (`make capture-radio-frame`).
- The hand-off check holds each bump feed point of the sign-off configuration to the top abstract's M9 pins as a point, not the whole 16 um pad, and reads the feed point lists only in the layout that `flow/top/bump_sources.tcl` writes (run 56).
- `reg_addr_port[4]` stuck at 0 survives at the partition, because the top bench never drives that bit of the partition's register address.

<img src="doc/pictures/ccb_partition_routed.png" alt="Partition after routing: the four SRAMs in facing pairs at the north and south edges, lane pins on the west edge, fabric and bus pins on the east edge" width="300">

## Tools

The project needs the `signoff` command (the sign-off tool installed at `/opt/signoff`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the reference model still writes the committed cases, runs the four-state reset check on the patched RTL of the time capture change, runs `signoff` lock, design, bench, coverage and mutants on the patched design (`signoff/kearsarge_ccb_capture.toml`) and lock, design and bench at the partition, takes the partition through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan rules, `signoff --early`), and runs `signoff --early` on the released top's synthesized netlist.

The release target:

    make signoff SIGNOFF_FLAGS=--release

It builds both levels from RTL to GDS, checks that the rebuilt top has release 1.0.1's checksum, applies the time capture ECO to it (`make capture`), runs `signoff` on the partition and on the ECO top, the own checks (scan shift at both levels, SLVT share, the four-state check and the long bench run on the patched RTL, flat timing and the budget table, the M6 drop between the top's stacks, all on the ECO top) and writes and reads back the hand-off views of the ECO top (`make handoff-capture`). Independent steps run side by side. The released top alone still builds and signs off with `make top-gds` and `make signoff-top`.

Other targets:

    make partition              # partition from RTL to GDS and its views
    make top-gds                # top from RTL to GDS (needs the partition's views)
    make handoff                # hand-off views of both levels, each read back; handoff-reject shows the checks failing
    make flat-timing            # flat timing across both levels; budget-table writes doc/budgets.rst
    make radio-frame            # the bench's long run; radio-frame-reject runs it on RTL with an early wrap
    make capture                # the time capture ECO on the released top, to GDS
    make capture-bench          # one test of the patched bench (CAPTURE_TEST=capture)
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.

| folder | content |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/` | RTL, the SRAM's behavioural model, the testbench, the Python reference model |
| `tests/` | cases the project writes, the four-state check, the long bench run, deliberate faults, make fragments of the own checks |
| `sdc/`, `flow/`, `signoff/` | constraints by level and mode, Yosys and OpenROAD scripts, sign-off configurations and limits |
| `scripts/` | own checks: floorplan rules, SLVT share, scan shift, flat timing and budgets, M6 drop, clock figures |
| `eco/time_capture/` | the time capture change: RTL, testbench and model patches, the ECO's stage scripts |
| `doc/`, `runs/` | specification, interface, integration and hand-off notes, design review, budgets; run table and records |
