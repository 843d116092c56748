Top rebuilt with port budget delays and two timing ECO passes
=============================================================

`make partition partition-released` and `make top` from an empty build folder on a new machine, at commit
`c2ba633` (eight threads, twelve for the detailed route and the ECO stages). The partition rebuilt to release
1.0.1's database, netlist and stream (`partition-released` passes), in 45 minutes. The top's SDC has the SRAM
setup-check derate (`7f5d3aa`), which changes no step of the top, since its own sessions see the SRAMs only inside
the partition's timing view. Up to the tree stage the top repeats run 73: the tree stage kept
`BUFx4.L,BUFx4.L,BUFx4.L,BUFx4.R` (spare 1.5 ps) with setup +65.9 ps and hold +5.1 ps on 25,785 spine cells.

Port budgets at the global route
--------------------------------

The new step (`flow/top/port_budgets.tcl`, called from `flow/top/global_route.tcl`) reads the partition's port
budgets at the partition pins. Its figures on the global route's estimate, after the stage's own repair, and at the
end of the stage (`5_1_port_budgets_repaired.rpt`, `5_1_port_budgets.rpt`), in ps::

    group                  low    early   high    late   early   late
                                  (after repair)         (end of stage)
    core_reset input        0.0    47.9  470.0   483.0    40.8   488.1
    fabric_* output       -40.0   -36.8  470.0   226.3   -33.9   226.3
    lane_* input          -12.0   -32.9  480.0   450.2   -23.2   472.9
    lane_* output           0.0    55.1  460.0   398.8    55.1   398.8
    reg_* input             0.0    15.5  470.0   413.2    15.5   413.2
    reg_* output          -15.0     3.8  470.0   357.7     3.8   357.7
    scan_in* input          0.0   449.9  660.0   641.8   449.9   641.8
    scan_out* output      -50.0   -25.9  530.0   472.9   -25.9   472.9
    time_* input            0.0    23.5  470.0   373.0    23.5   373.0

The step put one `BUFx2_ASAP7_75t_L` in front of 2,109 lane pins and one `BUFx2_ASAP7_75t_R` behind 39 fabric
pins. Every one of the 2,144 lane pins lacked more than one buffer's delay at FF, and the late figure at SS left
room for one at most (none on 35 pins); `5_1_port_budget_delays.txt` lists each. It also resized three cells in
front of `u_partition_e0/core_reset` (`INVx2` to `INVx4`, `BUFx6f` to `BUFx12`, `BUFx2` to `BUFx4`, all RVT), which
left that pin later than before (483.0 to 488.1 ps, with the detailed placement and incremental route of the same
step). The path starts at `row_reset[0]`, an `SDFHx1` clocked 27 ps after the spine's mean at SS, whose output net
has 8 loads, and its last buffer has a long input wire behind a `BUFx16f` that drives 11 loads (27.8 fF), about
90 ps of the 114 ps at SS; resizing cells does not shorten that wire. The stage took 22 minutes, most of it in the
2,148 insertions. Stage summary: setup +37.9 ps, hold +4.6 ps, 29,490 spine cells, no overflow.

Detailed route
--------------

15 passes in 48 min 27 s at twelve threads, against 13 passes in 37 min for run 73, with 740,090 um of wire and
269,295 vias. Violations per pass::

    8250  1941  1515  353  245  198  126  103  79  51  35  34  31  31  0

Balance ECO
-----------

The routed extraction sat at -12.3 ps (SS) and -15.4 ps (FF), outside the window at FF. The ECO added a fifth
buffer and trimmed the fourth, kept `BUFx4.L,BUFx4.L,BUFx4.L,BUFx10.R,BUFx6f.L` (predicted -7.0 / -10.8 ps),
rerouted 9 nets in 124 s with all 33,718 kept nets unchanged, and extracted -5.5 ps (SS) and -10.3 ps (FF), 1.1 ps
inside the window.

Timing ECO, two passes
----------------------

On the balanced extraction (setup +47.9 ps, hold -28.1 ps, TNS -579.5 ps) the first pass (`5_3_eco`):

- swapped 23 launching registers and 10 data path cells to RVT;
- counted from sign-off's reference, found all 2,144 lane pins within 3 ps of their minimum, the worst at -19.7 ps
  of lead (`u_partition_e3/lane_rx_block[17]`), and swapped their drivers to RVT, which left it at -17.4 ps;
- repaired 23 nets with a pin over 288 ps of slew at SS (27 buffers);
- put 286 `BUFx2_ASAP7_75t_R` behind 262 fabric pins, whose earliest figure was -56.3 ps at FF against -40;
- put 124 delay buffers at func hold endpoints and 1 at a shift endpoint;
- rerouted 944 nets in 4 passes (2,527 s), all 33,221 kept nets unchanged, one net routed again for a rule's
  spacing.

On the first pass's extraction (setup +47.9 ps, hold -21.4 ps on one endpoint) the second pass (`5_4_eco`) swapped
2 registers, repaired 2 slew nets (2 buffers), put 3 delay buffers at the func hold endpoint, and rerouted 17 nets
in 2 passes (451 s), all 34,153 kept nets unchanged. Its port budget figures before its changes
(`5_4_eco_port_budgets_before.rpt`): `core_reset` late 465.3 ps, `fabric_*` early -36.1 ps, `lane_*` early
-29.5 ps and late 460.6 ps; every other group within.

Final extraction (`6_final_summary.rpt`): setup +47.9 ps at SS, hold +2.0 ps at FF, 29,934 spine cells. Spine
offset -5.7 ps (SS) and -10.4 ps (FF) (`6_final_partition_clocks.rpt`). `apb_clk` is 5.81 fF and 90.3 / 52.6 ps,
and `core_clk`'s spine registers 519.9 / 320.2 ps (`6_final_clock_pins.rpt`).

The lane inputs' early figure was not added to at the ECO: on the routed extraction of this build another
`BUFx2_ASAP7_75t_L` fitted under the late bound on 1,928 pins, and moved the earliest only from -34.1 to -25.1 ps
(a trial session on `5_2_route.odb` before the balance ECO, outside the flow), at the cost of some 2,000 cells and
their reroute.
