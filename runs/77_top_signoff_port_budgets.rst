Sign-off and own checks of the rebuilt top of run 76
====================================================

All on run 76's build, with the flow of commit `c2ba633` and the signoff configurations and pending rows of this
run's commit.

Hand-off views
--------------

`make handoff` wrote and read back the views of both levels. The top's abstract keeps all 4,595 pins of release
1.1's shape for shape. Obstructions differ in the 0.5 um edge ring, where the new route's shapes stand as drawn,
and `views/kearsarge_ccb.lef` was renewed from this build for that reason (`signoff/kearsarge_ccb.toml`).

Partition sign-off
------------------

`signoff run signoff/ccb_partition.toml -j 5` on the rebuilt partition (about 25 minutes), started after the top's
run::

    SIGNOFF PASS ccb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

record passes 19 of 19 against run 69's row.

Top sign-off
------------

`signoff run signoff/kearsarge_ccb.toml -j 10` (about 57 minutes)::

    SIGNOFF FAIL kearsarge_ccb (not signed off): 28 passed; failed: slack, electrical, levels, record;
    not applicable: frozen, antenna

- slack and electrical failed only on their pending rows, whose items now pass ("nothing fails under the pending
  row ...: remove the row"): hold at FF is +2.0 ps in func and shift, setup +74.2 ps at SS, and no pin is over a
  slew limit. The rows were removed.
- levels failed because no sign-off run of the partition had judged its stream in this build folder ("no run of
  its own has judged this GDS"). The partition's power was missing from the top's figures for the same reason
  (`power_mw` 10.8, `macro_power_mw` 0).
- record: setup slack (+74.2 ps against +13.9 ps), wire length (740,747 um against 778,860 um) and cell area
  (4,345.7 um2 against 4,136.4 um2) moved from release 1.0.1's row, and power, above.
- drc, lvs, routing, rebuilt, faults (5 of 5), goals, mutants, coverage, bench and the rest pass.

After the partition's sign-off, `signoff run signoff/kearsarge_ccb.toml --only levels,power,ir,record,slack,electrical
--out build/signoff/kearsarge_ccb_recheck -j 10` (about 16 minutes), with the stale slack and electrical rows
removed from `signoff/pending`::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        4 of 4 items passed       (339.2 mW, each ccb_partition at the 41.05 mW of its own run)
    PASS  ir           2 of 2 items passed       (1.293% VDD, 1.534% VSS)
    PASS  levels       1 of 1 items passed
    FAIL  record       4 of 7 items passed

In that run record fails on setup slack (+74.2 ps against +13.9 ps); power (339.15 mW against 339) and hold
(+2.0 ps against +2.1 ps) are within. The rows for wire length and cell area have no figure in a run that leaves
out the layout checks, so record reports them as rows with nothing under them; in the whole run above both failed.
No single whole run has been made with the present pending list.

`make m6-segments` with `M6_REPORTS` naming the partition's report and the rerun's: the worst M6 segment drop is
4.215 mV (0.602%) on `u_partition_e0` VDD, and the total with both levels' own drops is 2.384% against 3%.

Flat timing and budgets
-----------------------

`make flat-timing FLAT_THREADS=4`, then `make budget-table` (which rewrote `doc/budgets.rst`) and
`make flat-excerpts FLAT_PARTITION_RUN=46 FLAT_TOP_RUN=76` (`runs/flat_timing_excerpts.rst`)::

    func_slow:  setup WNS 29.9 ps, hold WNS 16.5 ps
    func_fast:  setup WNS 236.2 ps, hold WNS -2.0 ps, TNS -2.0 ps
    shift_slow: setup WNS 747.4 ps, hold WNS 16.5 ps
    shift_fast: setup WNS 841.2 ps, hold WNS -2.0 ps, TNS -2.0 ps
    budget table: `lane_*` input: 489.2 ps against 480 ps
    budget table: 9 groups, 1 over budget

The hold miss is one endpoint, `u_partition_e0/g_lane[3].fabric_block_port[28]` into
`u_fabric_bus.g_row[0].g_lane[7].tap_block[28]`. Against run 73 the flat hold went from -13.5 ps (TNS -342.6 ps) to
-2.0 ps, the `fabric_*` outputs' earliest figure from -59.6 to within -40, `core_reset` from 483.5 to 467.5 ps, and
the `lane_*` inputs' earliest from -20.3 to -11.1 ps, but their latest is now 489.2 ps against 480.

The SRAM setup-check derate
---------------------------

The top's derate file now derates the register file's setup checks by 10% (`-cell_check -late 1.10`), as the
partition's SDC does. The same func session at SS was run once more with a copy of the top's SDC without that
line, on the same netlists and parasitics. The worst path at the SRAM pins, from
`u_partition_e0/g_lane[0].u_lane.u_buffer.read_pointer[1]` to `u_partition_e0/g_lane[0].u_lane.u_buffer.u_sram.u_macro/raddr_in[2]`
(`worst_paths.rpt`)::

    without the check derate   -50.0 1433.5   library setup time    slack 52.8 ps
    with it (the committed SDC) -55.0 1428.5   library setup time    slack 47.8 ps

No SRAM path misses: the worst at the SRAM pins is +47.8 ps at SS, an estimate on the typical-only model. Every
other figure of the session is unchanged (setup WNS 29.9 ps, hold WNS 16.5 ps). The top's own runs see the SRAMs
only inside the partition's timing view, so the top's sign-off is not changed by the line.

Own checks
----------

- Scan shift at the top: 17 chains hold 42,013 flops, every chain loads, captures and unloads (660 s).
- SLVT share at the top: 0.00% against 35%.
- Scan shift at the partition: 8 chains hold 4,562 flops, every chain passes.
- SLVT share at the partition: 0.00%.
- `make radio-frame`: passes in 269 s.
- CI (`.ci/run` in a clean clone of `c2ba633`, with an empty HOME): 6 of 6 steps passed.

The port budget measure
-----------------------

The flow's figures for the lane inputs disagreed with the flat timing by about 20 ps (-29.5 against -11.1 ps early,
460.6 against 489.2 ps late). The cause: the top's SDC takes its reference register when it is read
(`at_mean_arrival`), and a flow session reads the SDC before its parasitics, so it takes `row_time_count[56]`,
chosen on arrivals without wires. `signoff_reference_shift` compared sign-off's register with the one that a second
call of `at_mean_arrival` took once the parasitics were in, not with the register that the port delays count
from. After the correction (the procedure reads the register that the SDC recorded), a two-corner session on run
76's final database gives::

    port budgets: at slow sign-off counts core_clk port delays from u_fabric_bus.g_row[0].g_lane[6].tap_block[12]$_DFF_P_/CLK (519.9 ps), this session from row_time_count[56]$_DFF_P_/CLK (498.0 ps)
    port budgets: at fast sign-off counts core_clk port delays from u_fabric_bus.g_station_north[21].station_block[21]$_DFF_P_/CLK (320.2 ps), this session from row_time_count[56]$_DFF_P_/CLK (300.6 ps)
    lane_* input            -12.0     -9.8    480.0    482.3

Sign-off's registers are the flat timing's references at both corners. The remaining gap to the flat figures
(-11.1 and 489.2 ps) is mostly the partition's wire from the pin to the first cell, which the flat timing counts
and a top session can't see. An accidental rerun of the global route stage with the corrected procedure (its
inputs had changed and a make target reached it) gave the lane inputs -16.7 ps and 464.0 ps on the global route's
estimate and put no lane delay buffer in: that stage's database and reports in the build folder are now the
corrected procedure's, and the later stages are still run 76's.
