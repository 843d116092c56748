# kearsarge-ccb

kearsarge-ccb is the 32-lane CPRI receive clock-compensation bridge of a fronthaul switch chip, in ASAP7 at 1.0625 GHz (941 ps). Each CPRI option 10 lane (64b/66b) is block-locked, descrambled and aligned to its hyperframes, then re-timed onto the local block pace through a 128-entry elastic buffer that absorbs up to 100 ppm of rate offset by inserting and deleting filler blocks only. All 32 lanes leave on one pipelined fabric bus of 2,208 bits. The design is eight copies of one hardened lane partition (four lanes and four SRAMs each) around a spine that holds the APB4 slave, the time base and the fabric stations.

<img src="doc/pictures/kearsarge_ccb_layout.png" alt="Rebuilt top of release 1.2 after routing (run 76), drawn from its GDS: M2 to M7, the eight partitions in two columns and the spine between them" width="360">

## Status

**Release 1.1 (commit `f63ce3a`) is the latest signed-off release. Release 1.2 is not cut yet.** Release 1.2 takes the time capture registers `CAPTURE_FRAME` and `CAPTURE_POSITION`, added in release 1.1 as an ECO on the routed top, into the RTL, and rebuilds the top from it with a clock balance set by measurement. The partition is release 1.0.1's. Main's `make signoff` builds release 1.2. On the working build, made from an empty build folder on a new machine:

- The folded `rtl/`, `tb/` and `model/` equal release 1.1's patched copy file for file (run 68). The capture test checks a `free_run` start at the ports, and a fault that loads the port's frame number on such a start fails it.
- The bench checks that a write to any other register leaves `PHY_ENABLE` and `lane_phy_enable` as they were, and that a core reset whose last transfer was a `PHY_ENABLE` write leaves both at 0. A one-line fault in `rtl/ccb_phy_control.sv` that lets every spine write, and every cycle in which the register bus still holds `PHY_ENABLE`'s word address, write `PHY_ENABLE` passed every test before; it now fails `+test=registers` and `+test=core_reset`. The same fault in the other register decodes was tried: the one in the `TIME_STATUS` decode also passed every test, and `+test=registers` now checks that `sync_error` survives other spine writes and is set by a `frame_sync` right after a clearing write. Both faults are `[[fault]]` entries of the top's sign-off (run 78, commits `c206f51` to `2f047c4`).
- The partition rebuilds to release 1.0.1's database, netlist and stream (`make partition-released`, run 76). Its sign-off gave SIGNOFF PASS with `--record` in run 69 (28 checks), and again in run 77 (29 checks, record among them).
- The rebuilt top (run 76, commit `c2ba633`) has delay buffers on the partitions' lane inputs and fabric outputs for their port budgets, a balance inside the window at -5.5 ps (SS) and -10.3 ps (FF), and two timing ECO passes with slew repair. Its final extraction gives setup +47.9 ps and hold +2.0 ps, and its abstract keeps all 4,595 pins of release 1.1.
- Its sign-off (run 77) passes every check but record, which finds the rebuilt top's setup slack, wire length and cell area moved from release 1.0.1's row; they are recorded once the top closes. The whole run failed slack and electrical only on pending rows whose items now pass (the rows are removed), and levels because the partition's sign-off had not yet run in the new build folder; a run of levels, power, ir, record, slack and electrical after the partition's sign-off passed all but record. No single whole run has been made with the present pending list. The budget table has 1 of 9 groups over: the lane inputs' latest arrival, 489.2 ps against 480. Flat timing misses hold by 2.0 ps on one endpoint.
- The SRAMs' setup checks are derated by 10% in the top's SDC as in the partition's. Flat timing at the SRAM pins: +47.8 ps at SS, an estimate (run 77).

| release | commit | content | rebuilt by |
|---|---|---|---|
| 1.0 | `481e649` | first sign-off of both levels | `make signoff SIGNOFF_FLAGS=--release` at that commit |
| 1.0.1 | `b19df6a` | hand-off corrections: M9 supply pins of the top abstract, unique via cell names in the top stream, named unconstrained endpoints | the same at that commit |
| 1.1 | `f63ce3a` | the time capture registers as an ECO on release 1.0.1's routed top | the same at that commit. Its release run (run 67) was a clone made at `c1e362f` and moved to `f63ce3a` while the top was routing, a step that added only run 66's record and its rows in `runs/signoff.csv` |
| 1.2 | not cut | the time capture registers in the RTL, the top rebuilt with a measured clock balance and port budget delays | main's `make signoff SIGNOFF_FLAGS=--release`, once the items below are closed |

Signed-off figures of release 1.1 (run 67), and the rebuilt top of release 1.2 on the working build (runs 76 and 77; top built at commit `c2ba633`):

| target | specification | release 1.1 (run 67) | rebuilt top of release 1.2 (runs 76 and 77) |
|---|---|---|---|
| setup, partition | 0 or better | +16.7 ps, worst over modes and corners | the same partition (runs 69 and 77) |
| hold at FF, partition | 0 or better | +4.7 ps | the same partition |
| clock slew, partition | 60 ps at TT | 53.8 ps at worst | the same partition |
| static IR drop, partition | 0.5% | 0.246% VDD, 0.248% VSS | the same partition |
| die area, partition | at most 7,540 um2 | 7,539.6 um2 | the same partition |
| setup, top | 0 or better | +14.0 ps, worst over modes and corners | +74.2 ps |
| hold at FF, top | 0 or better | +2.1 ps, func and shift | +2.0 ps, func and shift |
| slew, capacitance, both levels | Liberty and SDC limits | pass | pass |
| DRC, LVS, routing, both levels | no class beyond a stock block's | pass | pass |
| static IR drop, top | 2.5% | 1.29% VDD, 1.53% VSS | 1.293% VDD, 1.534% VSS |
| IR drop, both levels with the M6 segments between the top's stacks | 3% | 2.385% at worst | 2.384% |
| flat timing, both levels | 0 or better | setup +24.1 ps at SS, hold +2.1 ps at FF | setup +29.9 ps, **hold -2.0 ps at FF** on one endpoint |
| port budgets | every group within | 9 of 9 within (counted from a partition register, run 67) | **1 of 9 over**: `lane_*` inputs latest 489.2 ps against 480 |
| clock balance | every port group keeps 4 ps | not measured so | offset -5.7 ps (SS) and -10.4 ps (FF), inside the window |
| die area, top | at most 113,311 um2 | 113,311 um2 | 113,311 um2, outline and pins of release 1.1 |
| latency, lane input to fabric output at minimum fill | at most 15 cycles, equal on all lanes | 11 cycles, spread 0 (13 at +100 ppm) | 11 cycles, spread 0 |
| throughput | 0.346955 blocks per cycle per lane | 0.346955 | 0.346955 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 96.7% and 95%, top 100% and 85% | top 100% and 85% (run 77) |
| coverage | 90% of lines and branches | top 99.1% and 97.9%, partition 99.6% and 98.1% | top 99.1% and 97.9% (run 77) |
| SLVT share | at most 35% of cells | 0% at both levels | 0% at the top |
| scan shift | every chain loads, captures and unloads | partition 8 chains and 4,562 flops, top 17 chains and 42,013 flops | top 17 chains and 42,013 flops |
| hyperframe wrap | counter wraps from 149 to 0 | passes, 151 hyperframes on every lane | not run on this build (passed in run 74 on the same RTL) |

SRAM-based figures rest on the macro's typical-only model and are estimates.

## What is open

Release 1.2 is not signed off, and its release run has not been made. `signoff/pending` lists each miss of the rebuilt top with its figure:

- The budget table has the `lane_*` inputs' latest arrival at 489.2 ps against 480 (their earliest, -11.1 ps, is within -12). The global route stage measured the lane inputs from the reference register that the flow session's SDC had taken, chosen before the parasitics were read, about 20 ps earlier than sign-off's, so it saw them about 20 ps early and gave 2,109 lane pins a delay buffer that they did not need (`doc/plan.rst`, Port budget delays). The measure is corrected after run 76 and checked against the flat timing on run 76's final extraction (within 1 to 7 ps), but no build has used it yet. With it, the global route's estimate puts the lane inputs at -16.7 ps and 464.0 ps, so their window at the top is only a few ps narrower than the budget's.
- Flat timing misses hold by 2.0 ps at FF on one endpoint, from `u_partition_e0` into the row 0, lane 7 tap station. Sign-off, which times the partition by its Liberty, has +2.0 ps there.
- The record check finds the rebuilt top's setup slack, wire length and cell area moved from release 1.0.1's row. They are recorded with `--record` once the top closes.
- The detailed route takes 15 passes in 48 minutes against the aim of 10, two more than without the 2,148 delay buffers (run 73).
- The global route stage's resizing in front of late inputs made `core_reset` later on the estimate (483.0 to 488.1 ps), since the delay lies in a long wire. The final top has it within (467.5 ps), after the timing ECO.
- The release run, and release 1.2 figures in `doc/integration.rst` and `doc/handoff.rst`, are still to come. Those notes give release 1.1, the release that chip integration should use until then.

Found while rebuilding, and true of the released 1.1 as well:

- The flat timing of runs 47 to 67 counted the top's port delays from the register nearest the mean over both levels, a partition register. Counted from the top's own reference register, as sign-off and the chip count them, release 1.1's `lane_*` inputs come at -22.0 ps against their budget's minimum of -12 at FF. Release 1.1's sign-off, which times those pins against the partition's Liberty, met hold with +2.1 ps at its worst, so no path failed there, but the partition's budget is not kept. The flat timing now takes the top's reference (`scripts/flat_timing/reference.tcl`).
- The top's flow sessions read the SDC before their parasitics, so the SDC's reference register is chosen on arrivals without wires, about 20 ps earlier than sign-off's at both corners on the rebuilt top. The timing ECO's hold repair at input ports times them against that register.
- The balance correction from the tree stage's estimate to the extraction, measured on release 1.1, did not carry over to the rebuilt placement, and the balance ECO closed it (runs 73 and 76).

Still open from earlier releases:

- The drc check runs its deck on 236 of the die's 1,178 windows.
- Whether the router honours the effective width of the obstructions that hold ruled wires is not shown: in run 76 one rerouted net came inside a rule and was routed again, and none was left inside.
- The global-route estimate reads slew low on long resistive wires (274 ps against 485 ps extracted on one net of run 34). The cause was not found. The flow splits wires at 100 um, and the timing ECO repairs every net over 288 ps on the extraction (23 in run 76).
- Three control mutants survive at the top (85% against 70%). The SRAM read enable stuck at 1 and the aligner's `sparse_count` term are argued equivalent in `doc/plan.rst` (Verification), and the hyperframe wrap constant is caught only by the long run `+test=radio_frame`, which `make signoff` runs.
- The hand-off check holds each bump feed point to the top abstract's M9 pins as a point, not the whole 16 um pad.
- `reg_addr_port[4]` stuck at 0 survives at the partition, because the top bench never drives that bit of the partition's register address.
- A `TIME_COUNT` read before the time base starts loads 0 into registers that already hold 0, which no test at the ports can tell from no load. The specification says so (`doc/interface.rst`, Time capture).

<img src="doc/pictures/ccb_partition_routed.png" alt="Partition after routing: the four SRAMs in facing pairs at the north and south edges, lane pins on the west edge, fabric and bus pins on the east edge" width="300">

## Tools

The project needs the `signoff` command (the sign-off tool installed at `/opt/signoff`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing else is downloaded.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the reference model still writes the committed cases, runs the four-state reset check on the RTL, runs `signoff` lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, takes the partition through global placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan rules, `signoff --early`), and runs `signoff --early` on the top's synthesized netlist.

The release target:

    make signoff SIGNOFF_FLAGS=--release

It builds both levels from RTL to GDS, checks the partition against release 1.0.1's checksums (`releases/`), writes and reads back the hand-off views of both levels, runs `signoff` on the partition and the top, and the own checks: scan shift at both levels, SLVT share, the four-state check and the bench's long run on the RTL, flat timing and the budget table, and the M6 drop between the top's stacks. Independent steps run side by side.

Other targets:

    make partition              # partition from RTL to GDS and its views
    make partition-released     # the partition's database, netlist and stream against release 1.0.1's
    make top                    # top from RTL to GDS (needs the partition's views), with the clock pin reports
    make handoff                # hand-off views of both levels, each read back; handoff-reject shows the checks failing
    make flat-timing            # flat timing across both levels; budget-table writes doc/budgets.rst
    make radio-frame            # the bench's long run; radio-frame-reject runs it on RTL with an early wrap
    make bench-test             # one test of the bench (BENCH_TEST=capture)
    make cases                  # rewrite tests/cases from the model

`build/` holds every output; make it a link to a folder outside the checkout if you like.

| folder | content |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/` | RTL, the SRAM's behavioural model, the testbench, the Python reference model |
| `tests/` | cases the project writes, the four-state check, the long bench run, deliberate faults, make fragments of the own checks |
| `sdc/`, `flow/`, `signoff/` | constraints by level and mode, Yosys and OpenROAD scripts, sign-off configurations and limits |
| `scripts/` | own checks: floorplan rules, SLVT share, scan shift, flat timing and budgets, M6 drop, clock figures, stream checksums |
| `views/`, `releases/` | the top abstract that every build must write again, and the checksums of released databases |
| `doc/`, `runs/` | specification, interface, integration and hand-off notes, design review, budgets; run table and records |
