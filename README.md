# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

<img src="doc/pictures/kearsarge_ccb_layout.png" alt="Top level after routing, drawn from its GDS: M2 to M7, the eight partitions in two columns and the spine between them" width="360">

## Status

**Signed off. Release 1.0.1 is commit `b19df6a`.** One `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit, with an empty build folder, built both levels from RTL to GDS and passed all 14 steps in 3 h 47 min (run 57, `runs/57_release_1_0_1.rst`). `signoff run --release` gives SIGNOFF PASS at `ccb_partition` with 29 checks and at `kearsarge_ccb` with 31, `record` included. Every own check passes in the same run, and the hand-off views are written and read back. The routed databases of both levels have the checksums of release 1.0 (commit `481e649`, run 55). Only the top's stream changed, because its own via cells now have names of their own. The figures below are run 57's. Later commits leave the released design's sources and flow as they were and add the time capture change of release 1.1, which is not released yet (What is open).

The RTL is frozen, with the partition outline at 87.264 x 86.400 um and the die at 304.992 x 371.520 um (`doc/plan.rst`, Floorplan). Chip integration reads `doc/integration.rst` and `doc/handoff.rst`. `runs/` holds the run table and a record of each run that decided something.

| target | specification | measured | source |
|---|---|---|---|
| setup, partition | 0 or better | +16.7 ps, worst over modes and corners | sign-off, run 57 |
| hold at FF, partition | 0 or better | +4.7 ps | sign-off, run 57 |
| clock slew, partition | 60 ps at TT | 53.8 ps at worst | sign-off, run 57 |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | sign-off, run 57 |
| die area, partition | at most 7,540 um2 | 7,539.6 um2 | sign-off, run 57 |
| setup, top | 0 or better | +13.9 ps, worst over modes and corners | sign-off, run 57 |
| hold at FF, top | 0 or better | +2.1 ps, func and shift | sign-off, run 57 |
| slew, capacitance, DRC, LVS, routing, both levels | Liberty and SDC limits, no class beyond a stock block's | pass | sign-off, run 57 |
| static IR drop, top | 2.5% | 1.29% VDD, 1.53% VSS | sign-off, run 57 |
| IR drop, both levels with the M6 segments between the top's stacks | 3% | 2.385% at worst | `make m6-segments`, run 57 |
| flat timing, both levels | 0 or better | setup +23.8 ps at SS, hold +2.1 ps at FF, func and shift | `make flat-timing`, run 57 |
| port budgets | every group within | 9 of 9 groups within, `lane_*` inputs -11.4 ps against -12 at their earliest | `doc/budgets.rst`, run 57 |
| die area, top | at most 113,311 um2 | 113,311 um2 | outline of RTL freeze |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | bench `+test=workload` and `+test=ppm`, run 57 |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | bench `+test=workload`, run 57 |
| partition size | about 24,500 cells, four SRAMs | 25,639 cells placed | sign-off, run 57 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 96.7% and 95%, top 100% and 85% | sign-off, run 57 |
| coverage | 90% of lines and branches | top 99.1% and 97.8%, partition 99.6% and 98.1% | sign-off, run 57 |
| SLVT share | at most 35% of cells | 0% at both levels | `make slvt-share-partition`, `make slvt-share-top`, run 57 |
| scan shift | every chain loads, captures and unloads | partition 8 chains and 4,562 flops, top 17 chains and 41,977 flops | `make scan-shift-partition`, `make scan-shift-top`, run 57 |
| hyperframe wrap | counter wraps from 149 to 0 | passes, 151 hyperframes on every lane | `make radio-frame`, run 57 |

SRAM-based figures rest on the macro's typical-only model and are estimates.

## What is open

Release 1.1 adds the time capture registers `CAPTURE_FRAME` and `CAPTURE_POSITION` as a functional ECO on the released top (`doc/plan.rst`, Time capture change; `eco/time_capture/`). It is not released yet. What stands on the working build (runs 58, 59 and 65, commit `35a3501` for the ECO's scripts):

- The RTL, testbench and model patches apply to a copy (`make capture-sources`). On the patched design sign-off's lock, design, bench (nine tests with `+test=capture`), coverage and mutants pass, and so do the four-state check and the long run `+test=radio_frame` (380 s). The capture test fails on both deliberate faults of the capture enable.
- The splice adds 134 cells and the repair 9 buffers. `equiv` proves the ECO top against the patched RTL's synthesis, and `frozen` passes with no released cell moved or removed and the 36 new clock sinks named in `except`.
- The changed nets are routed with every other wire held, and every held wire equals the release's word for word: 419 nets rerouted in the route stage (231 changed, 188 kept nets that crossed a new cell or met a rerouted wire), 0 router violations and 0 conflicts left for the router's checker (runs 59 to 61).
- `signoff run signoff/kearsarge_ccb_capture.toml --release` on the ECO top passes 31 checks (setup +14.0 ps, hold +2.1 ps, IR 1.53%, power 339.07 mW; run 65), among them slack, drc, lvs, ir, electrical, equiv and frozen. The routing check passes on the rerouted nets among the held wires, and so do levels and goals (`cells_moved` 0, `cells_removed` 0, `cells_added` 143 and `nets_rerouted` 432 within their bounds). The one failure is `record`: the new configuration has no row in `runs/signoff.csv` yet, which only a run with `--record` writes.
- Flat timing on the ECO top is closed (setup +24.1 ps, hold +2.1 ps), all 9 budget groups are within, scan shift passes on 17 chains and 42,013 flops, the SLVT share is 0%, and the hand-off views are written and read back. The largest clock arrival shift of a released register on the seven edited leaves is 6.0 ps at SS, and their paths keep 111.9 ps of setup and 14.4 ps of hold.
- Run 66 signed off the same ECO top with `--record` (SIGNOFF PASS, 31 checks) and wrote its row into `runs/signoff.csv`. `make m6-segments-capture` gives 2.385%, and `doc/integration.rst` and `doc/handoff.rst` give the ECO top's figures. One rerouted net now runs beside the wire from the `apb_clk` pin to its root buffer, which makes every `apb_clk` register 8.0 ps later at SS than in release 1.0.1 (`doc/integration.rst`, Insertion delay and skew). Not done yet: the clean `make signoff SIGNOFF_FLAGS=--release` of release 1.1 from a fresh checkout (about five hours).

For release 1.0.1, nothing is in the sign-off list and `signoff/pending` is empty. Known weaknesses:

- The held-wire reroute of the released ECO stage (`flow/common/eco.tcl`) stopped in a second pass with DRT-0218, and did not hold rerouted wires to corner and end-of-line rules against held wires (runs 49 and 50). The time capture ECO routes differently (`eco/time_capture/reroute.tcl`, runs 58 to 64): a global route of every net not held gives the changed nets guides, access points are computed afresh before each pass, and the router's checker runs against the held wires. The incremental global route gave no guides to nets changed in an earlier session, and the router then left them unrouted without a violation (run 58), so the ECO's stages now fail on a signal net without a wire.
- The clock tree's balance sizes its buffer chain from the first buffer's step, so it stopped 19.5 ps short at SS where it aims at half a buffer (run 53). The early lane budget is met by slower port drivers instead, with 0.6 ps to spare.
- The top's detailed route takes 23 passes (about 2 hours at twelve threads). Most late markers lie in one box of 20 x 10 um where the north station's gated clock nets meet the taps of row 0 and the fabric pins of `u_partition_e0`.
- The global-route estimate reads slew low on long resistive wires (274 ps against 485 ps extracted on one net of run 34), although layer resistance and capacitance agree with extraction. The cause was not found, and the flow splits wires at 100 um instead.
- Three control mutants survive at the top (85% against 70%). The SRAM read enable stuck at 1 and the aligner's `sparse_count` term are argued equivalent in `doc/plan.rst` (Verification), and the hyperframe wrap constant is caught only by the long run `+test=radio_frame`, which `make signoff` runs (`make radio-frame`).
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
