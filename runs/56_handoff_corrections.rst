Hand-off corrections on the working build
=========================================

Commit `b19df6a`, on the working build folder: the partition of run 46 and the top of run 53, whose databases
have the checksums of release 1.0. No database was rebuilt. The top's stream was written again with
`make -o build/ccb_partition/6_final.gds build/kearsarge_ccb/6_final.gds`, because the partition's ECO stage in
that folder predates a later change to `flow/common/eco_vt.tcl` and plain `make` would have run it again. The
hand-off views, the flat timing sessions and the sign-off drc and lvs checks were run on the result.

Supply pins of the top's abstract
---------------------------------

Release 1.0's `kearsarge_ccb.lef` gave `VDD` and `VSS` 2,707 pin rectangles each, all M1, M2 and M6 ends at the
die edge, and listed every M9 strap under `OBS`, so a chip fed from bumps on M9 had nowhere to connect. The top's
slow view session now lists the M9 special wires of each supply net, and `cover_lef.py` writes them as the net's
pins and drops the edge pins, each of which lies inside a kept obstruction. `make handoff`::

    abstract: 5412 drawn supply pin shapes dropped, each inside a kept obstruction
    abstract: VDD has 84 M9 straps as pins
    abstract: VSS has 59 M9 straps as pins
    read-back: kearsarge_ccb abstract, VDD 84 M9 pin straps, VSS 59 M9 pin straps, 143 supply pin shapes on their own nets, 1710 feed points on pins

`VDD` has 26 more M9 pieces than `VSS`: the 0.4 um pieces that pdngen leaves along the west and east edges, which
take no feed point. `make handoff-reject`, on a copy of the abstract with the M9 ports taken out::

    Error: check_views.tcl, 179 read-back: 84 of 84 M9 straps of VDD are no pin shape of VDD in kearsarge_ccb.lef, first at (64.400 5.184 65.600 91.584) um
    handoff reject: the abstract without M9 supply pins failed the read-back

The check treats each feed point as a point. It does not check that a whole 16 um pad lies on pin metal.

Unconstrained endpoints in flat timing
--------------------------------------

The two endpoints that flat timing counted in `func` are the `D` pins of the reset synchronizers' first stages.
The reset inputs have no input delay in `func`, only `set_max_delay 941 -ignore_clock_latency -from` the port and
no hold check, so OpenSTA's `check_setup` finds no clocked check at either pin, although `report_checks` times
both as path-delay paths. The flat sessions now name each endpoint with the path delay that bounds it, and
`make flat-timing` fails on an endpoint that nothing bounds. From `func_slow/summary.txt`::

    unconstrained endpoints 2
    unconstrained endpoint u_reset_control.u_apb_reset_sync.first_stage$_DFF_P_/D bounded by a path delay from apb_rst_n, slack 819.5 ps
    unconstrained endpoint u_reset_control.u_core_reset_sync.first_stage$_DFF_P_/D bounded by a path delay from core_rst_n, slack 707.5 ps

At FF the slacks are 879.0 and 824.7 ps. In `shift` both resets have input delays and no endpoint is listed. The
top's SDC says beside the constraint why the two pins carry no clocked check, and `doc/budgets.rst` lists them.
`make flat-reject` runs a `func` session on a copy of the SDC without the two `set_max_delay` lines, and both
endpoints come out `unbounded`, which the check rejects.

One definition for each cell name in the top's stream
------------------------------------------------------

The nine cells under `ccb_partition` that held a shape twice beyond the partition's own 16 were via cells:
`VIA_VIA12`, `VIA_VIA23`, `VIA_VIA23_1_3_36_36`, `VIA_VIA34`, `VIA_VIA34_1_2_58_52`, `VIA_VIA45`,
`VIA_VIA45_1_2_58_58`, `VIA_VIA56` and `VIA_via5_6_120_288_1_2_58_322`. KLayout's DEF reader names the via cells
it makes `VIA_` and the via's name, so the top's DEF and the partition's stream both define them. `def2stream.py`
keeps the top's and then reads the partition's GDS, which adds its shapes to the cell of the same name. The two
definitions draw the same shapes, so the stream was right, but every cell name did not have one definition, and
the GDS check, which compared shapes as sets, could not see it.

The top's stream now reads its DEF with the via prefix `VIA_kearsarge_ccb_` (`flow/top/stream_technology.py`
adds it to a copy of the flow's technology file), and the GDS check compares shapes with their counts::

    gds: 166 cells, 602957 shapes, empty cells: fakeregfile_128x64
    gds: 8 placements of ccb_partition, whose 96 cells equal those of build/handoff/ccb_partition/ccb_partition.gds
    gds: cells below ccb_partition that hold a shape more than once: 16 here, 16 in build/handoff/ccb_partition/ccb_partition.gds
    gds: kearsarge_ccb passes

`make handoff-gds-reject` streams the top with the stock via names, and the check fails on it::

    gds: .../reject_gds/kearsarge_ccb.gds: 9 cells below ccb_partition differ from .../ccb_partition.gds, first VIA_VIA12 with 6 shapes here and 3 there

The partition's own 16 are 15 kit cells whose shapes the kit's GDS repeats (gate, V0, SDT, LISD and M1 label
layers, 93 repeats in all, twelve gate boxes in each `CKINVDCx*` for example) and the `ccb_partition` cell itself,
with 55 patch rectangles on M2 to M5 that the router wrote twice into its DEF.

The new stream was judged by `signoff run signoff/kearsarge_ccb.toml --only drc,lvs -j 6`::

    PASS  lvs          7 of 7 items passed, 339 s
    PASS  drc          3 of 3 items passed, 1214 s

LVS found 0 shorts, 0 of 31,390 nets open and every port labelled. DRC found 0 violations on the 236 windows that
the deck runs.

Hyperframe wrap run
-------------------

`+test=radio_frame` is now the step `radio-frame` of `make signoff` (`tests/radio_frame/run.sh`, a Verilator build
of the bench on the RTL). It passed in 278 s of simulation, three minutes more for the build::

    [3484912.633 ns] run 'radio_frame' ended at cycle 3703413 with 0 blocks checked and 0 failures
    BENCH PASS

`make radio-frame-reject` runs it on RTL whose hyperframe counter wraps at 148
(`tests/faults/radio_frame_wrap.patch`), and it fails with 64 failures::

    BENCH FAIL at 3457763.300 ns: lane 0: LANE_STATUS 00000803, expected hyperframe 149, locked and aligned

CI
--

`.ci/run` in a clean clone of `b19df6a` with an empty `HOME` passed 6 of 6 steps in 762 s, beside the release run.
