Top rebuilt on a new machine, and its first whole sign-off run
==============================================================

Build
-----

With the build folder empty, the top was rebuilt from its RTL by `make top-route` and `make top-gds` at commit
`31b2cb1` (the ECO stage of that commit keeps to Vt swaps by default), with `PARTITION_VIEWS` naming views written
from the partition's routed database before its ECO stage (run 32), as in run 31, and with the GDS of the partition
as used (run 33). Synthesis took under a minute, floorplan to global route 15 minutes at seven threads, and
detailed routing 2 hours 6 minutes at eight threads beside the partition's ECO, with the same violation counts
pass by pass as run 31::

    7853. 2122. 1476. 277. 199. 138. 126. 108. 92. 70. 48. 42. 42. 0.

The ECO swapped the same 29 registers to RVT and left the same hold endpoints as run 31: func
`u_fabric_bus.g_row[0].g_lane[7].tap_block[1]/SI` -6.8 ps and `g_row[2].g_lane[5].tap_block[13]/SI` -2.7 ps,
shift `u_phy_control.phy_ready[13]/D` -3.1 ps. The flow's figures on the extracted route: setup +101.4 ps, hold
-6.8 ps, 24,499 spine cells.

Own checks on this layout
-------------------------

- `make flat-timing` on the final views of both levels: setup +19.8 ps at SS; hold -6.8 ps at FF in func and in
  shift, at the scan input above; all four sessions finished (func and shift at SS and FF).
- `make budget-table`: every late figure within (lane inputs 478.4 ps against 480 ps), two early figures under
  their minimum (lane inputs -15.7 ps against -12 ps, fabric outputs -41.3 ps against -40 ps), `doc/budgets.rst`.
- `make scan-shift-top`: 17 chains and 41,977 flops load, capture and unload (923 s).
- `make slvt-share-partition` and `make slvt-share-top`: 0.00% at both levels.

Whole sign-off run
------------------

`signoff run signoff/kearsarge_ccb.toml -j 8 --record` ran whole on this layout, in both modes. A first start
failed `structure` and was stopped after two minutes: it found `apb_paddr[1:0]` and `apb_pprot[2:0]` unread and not listed; they are
now listed under `[[allow]]` (registers are whole words, and the interface ignores PPROT), and the run was started
again. Its results (excerpt)::

    FAIL  crossings    9 of 10 items passed
            fail other/core_rst_n: core_rst_n, apb_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  macros       6 of 7 items passed
            fail lef/ccb_partition: 4 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, RVTN, RVTP
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to net1255 to reg_wdata[30], VSS to partition_block[1051]
    PASS  mutants      2 of 2 items passed      (30 of 30, and 17 of 20 in control logic)
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 175 pins over; worst _10651_/A 0.4849 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.006841 ns, u_fabric_bus.g_row[0].g_lane[5].tap_start/QN to u_fabric_bus.g_row[0].g_lane[7].tap_block[1]/SI
            fail hold/shift/FF: -0.006841 ns, the same path
    FAIL  drc          3 of 6 items passed
            fail rule/M4.S.2: 2; fail rule/M7.W.2: 960; fail rule/V4.S.1-2-3: 1
    PASS  clocks       16 of 16 items passed
    FAIL  sdc          21 of 23 items passed
            fail input_delay/func, output_delay/func: scan_in[*] and scan_out[*] have no [[timing.port]] budget
    PASS  power        4 of 4 items passed      (338.55 mW)
    PASS  routing      6 of 6 items passed
    FAIL  ir           1 of 2 items passed
            error drop/VDD: power.sources: ['M9', 0.436, 228.76] lies on no wire of VDD
            pass drop/VSS: 1.379 % (at most 2.5), 9.65 mV at clkload377
    OPEN  levels       0 of 1 items passed
            fail ccb_partition: build/signoff/ccb_partition/report.json says OPEN
    SIGNOFF FAIL kearsarge_ccb (not signed off): 21 passed; failed: crossings, macros, ir, drc, lvs, slack, electrical, sdc; open: levels

The run took 94 minutes at `-j 8`. Setup is +80.6 ps at
SS (an output to `scan_out[5]`), and every clock item passes at the top.

The crossings failure came from a `[[crossing]]` entry for the resets in shift, a mode that the check does not
search because it only shifts chains, so the entry matched nothing. The entry was removed, and
`signoff run signoff/kearsarge_ccb.toml --only crossings` then passed (9 of 9). Every other failure stands in
`signoff/pending` with its figure. None of them had been looked for before, since this is the top's first whole
run: the LVS shorts and the three DRC classes are not yet traced to their source; the slew misses are long
two-pin spine nets whose repair buffers the flow's estimate kept within the limit; the VDD drop needs a source
list that matches the grid's west-edge M9 slivers; the implant difference goes only with a top built on the final
partition views.
