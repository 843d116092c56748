Top rebuilt on the final partition views
========================================

`make top` with the flow of commit `f0f2ddb` (ECO stage of `57b5463`), at eight threads and ten for detailed
route, on the partition views of run 38 (`build/ccb_partition/views`, abstract with the edge ring of
commit `f0f2ddb`). The first start stopped in detailed route with DRT-0073 (no access point on
`fabric_block[67]` of `u_partition_e0` and `u_partition_w0`): the pin's own wire, abutting the pin in the new
abstract, left the router no access. The abstract now keeps 50 nm free beyond each pin end, the partition's
views stage ran again (nothing else of the partition changed), and the top started again from its floorplan.

Before routing
--------------

::

    slow: partition pins 262.7 ps, insertion delay 223.3 ps, spine registers 485.3 ps, offset +0.7 ps
    fast: partition pins 162.7 ps, insertion delay 137.5 ps, spine registers 299.4 ps, offset +0.9 ps
    partition clock pins at SS: 262.6 to 263.2 ps (u_partition_w1 to u_partition_w0)
    shift hold buffers (grt_shift_hold): 266
    [INFO RSZ-0034] Found 60 slew violations.
    [INFO RSZ-0037] Found 92 long wires.
    [INFO RSZ-0038] Inserted 150 buffers in 98 nets.
    [INFO RSZ-0032] Inserted 120 hold buffers.
    shift hold buffers (grt_scan_hold): 957
    global route: no overflow; setup WNS 7.7 ps, hold WNS 3.8 ps, 27,177 spine cells

The partitions' clock pins now arrive within 0.6 ps of each other in the tree's estimate (8.8 ps apart on run
34's extracted route), with the trunk at double width and spacing.

Detailed route
--------------

The route's violations by pass, against run 34's::

    this run: 10097 3435 2562 794 605 510 488 418 412 341 283 ...
    run 34:    7853 2122 1476 277 199 138 126 108  92  70  48 42 42 0

In pass 8, 63 and 50 of 412 markers lay on M3 at x 190 to 210 um and y 340 to 350 um, where the spine meets
the fabric pins of `u_partition_e0` near the north station. That cluster cleared by pass 17 (41 markers).

The run was left going after the landing and stopped at 11:47 UTC in its 55th pass, 4 h 40 min after it
started, without writing a database. From pass 24 on, its count moved between 9 and 27 and never reached zero.
The last full report (pass 54, `reports/5_2_route_drc.rpt-54.rpt`) has nine markers, all of one kind::

    violation type: Rect Only   srcs: net:partition_clock_row0_clock  (151.87, 322.93) on Layer M5   (3 markers)
    violation type: Rect Only   srcs: net:partition_clock_row0_clock  ( 93.55, 323.22) on Layer M5   (3 markers)
    violation type: Rect Only   srcs: net:partition_clock_row1_clock  ( 94.27, 231.89) on Layer M5   (3 markers)

Each is a via landing of a partition trunk net on M5, the layer with the technology LEF's rectangle-only rule.
The trunk's non-default rule asked for double width (0.048 um on M5), a width that none of the M2 to M7 width
tables list (M5: 0.024, 0.120, 0.216 um and up), and the landing of a default-size via on the wider wire leaves a
notch. The rule now keeps the default width and only doubles the spacing (run 43); the detailed route is run
again from a new clock tree.
