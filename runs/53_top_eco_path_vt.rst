Top ECO with Vt swaps on the data path, no new cell
===================================================

The ECO stage of run 47 again, on run 47's routed top (`5_2_route.odb` and its extraction, unchanged), with the
flow of commit `3924a21`: after the launching registers' swaps, the combinational cells on the data paths still
under 2 ps of hold take the RVT cell of their footprint (`eco_hold_path_vt_swap` in `flow/common/eco_vt.tcl`),
when their output keeps 50 ps of setup slack. Started with `make top-gds` (the partition's views marked old
with `-o`, so that only the top's ECO, final and stream stages ran); 4 minutes for the ECO stage and 4 for the
final stage and the stream.

Why: run 47's five delay buffers at the north station were routed beside held wires, and sign-off run 50 found
13 `drc` and 33 `routing` markers in that box. Run 47's worst hold path, read in full on the routed database
after the register swaps (`report_checks -path_delay min -format full_clock_expanded`)::

    u_fabric_bus.g_row[0].g_lane[7].tap_block[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    329.07
    _11828_/Y (INVx1_ASAP7_75t_L)                                                    340.01
    u_fabric_bus.g_station_north[19].station_block[48]$_DFF_P_/D                     340.43 arrival
    clock reconvergence pessimism -17.73, library hold time 4.41                     341.17 required
    slack                                                                              -0.74

Every func endpoint under 2 ps had such an inverter between the registers. The stage's log::

    hold by Vt: 48 registers swapped
    hold by Vt on the path: _11828_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R (hold -0.7 ps at ...station_block[48]$_DFF_P_/D, setup slack 729.8 ps)
    hold by Vt on the path: _11822_ ... (hold 1.2 ps at ...station_block[54]$_DFF_P_/D, setup slack 722.6 ps)
    hold by Vt on the path: _11813_, _11820_, _11823_, _11815_ (hold 1.4 to 2.0 ps)
    hold by Vt on the path: 6 cells swapped
    early inputs by Vt: 982 drivers swapped to RVT
    shift hold buffers (eco_func_hold): 0
    shift hold buffers (eco_shift_hold): 0
    ECO cells: 0 new, resized or moved

With no changed cell the routed database passes on as it stands: no net is rerouted and no wire held.

| figure | run 47 (5 delay buffers, 131 nets rerouted) | run 53 (6 path swaps, no reroute) |
|---|---|---|
| final extraction, setup WNS | +41.4 ps | +41.4 ps |
| final extraction, hold WNS | +1.8 ps | +2.1 ps |
| flat timing `func` SS setup / FF hold | +23.8 / +1.8 ps | +23.8 / +2.1 ps |
| flat timing `shift` SS setup / FF hold | +755.3 / +1.8 ps | +755.3 / +2.1 ps |
| `lane_*` inputs, latest and earliest | 459.4 / -11.4 ps | 459.3 / -11.4 ps |
| `drt::check_drc` in a box of 45 x 55 um around the north station | 102 markers | 62 markers |

The last row is a look with the router's own check on the final database, in a box from (180, 325) to (225,
380) um on the database's own gcell grid, before the sign-off run; it is not sign-off's check. All 33 markers
that sign-off run 50 listed are among run 47's 102 and none is among run 53's 62. Of the 62, 57 are in run 47's
list as well (for example `_05627_` on M2 at (186.25, 355.12) um), and sign-off's `routing` check did not report
them in run 50; the other 5 are end-of-line markers of `grt_scan_hold_net_77221254` on M5 at (211.49, 341.29) um
and of `partition_block[1137]` on M4 at (211.48, 340.34) um, 0.07 um from markers of the same nets in run 47's
list. They are not looked at further here; sign-off's check decides.

`make scan-shift-top` passes (17 chains, 41,977 flops), `make slvt-share-top` reads 0% SLVT (16,606 LVT and
10,555 RVT of 27,161 spine cells), and `make budget-table` has every group within (`doc/budgets.rst`).
Sign-off run 54 judges this top.
