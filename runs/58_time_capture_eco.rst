Time capture ECO on the released top
====================================

The first build of the time capture change (plan.rst, Time capture change) on the working build, whose top's
final database has release 1.0.1's checksum (`aed8790a...`, `make capture-released`). The partition views are
release 1.0.1's. Stages ran with `make capture` from commit `48d2cdd` on, at eight threads for placement and ten
for the route and repair stages.

Synthesis and splice
--------------------

The patched RTL synthesizes to 15,216 cells against the release's 15,064 with the same script and settings.
The splice added 134 cells (36 SDFHx1 capture registers, 36 AOI221x1 hold gates, 9 decode cells, 24 term gates
and 24 OR2 at the read data flops, 5 cells at the APB slave's accept term) and connected 220 new or changed nets.
Before any placement, sign-off's `equiv` proved the spliced netlist against the patched synthesis::

    PASS  equiv        6 of 6 items passed, 45 s

Placement
---------

The new cells started at the mean of their placed pins, 19,208 fillers in the box (99.88, 7.17) to
(134.21, 28.90) um were taken out, and detailed placement with every released cell locked moved the new cells at
most 3.9 um. The capture registers joined seven `core_clk` leaf nets of the time base (six each on five of them,
four and two on the others) and entered the chain ahead of `u_time_base.frame_length[2]`, after
`time_rdata[6]`. Sign-off's `frozen` check on this database: ports, pins, pin order, outline, placement and
clock tree kept, with the 36 new sinks allowed by `except`; `cells_added` 134, `cells_moved` 0.

Route
-----

The route stage runs the released held-wire reroute (`eco_reroute` of `flow/common/eco.tcl`) with its release
margin of 0.5 um. The incremental global route is started on the database as read, and each changed cell's pins
are disconnected and connected again, so that the global router routes their nets::

    ECO nets rerouted: 231
    ECO nets released near changed cells: 438 within 0.5 um
    ECO nets held: 30848, with 498989 shapes as fixed special wiring
    [INFO DRT-0199]   Number of violations = 667.     (then 120, 65, 4, 0)
    ECO route pass 1: 0 violations

The detailed route took 4 min 41 s of its 15 min session, and no second pass was needed. The route was not
clean, though: 134 of the 231 changed nets were left with no wire at all. The flat timing session on the final
netlist stopped on them (`flat timing: 145 driven nets lack parasitics`, with the repair's nets), and a count of
the nets without a wire in each stage's database gave 134 after the route and 145 after the repair.

The cause is the incremental global route. It was started in the route stage's session, after the splice and
placement sessions had made the change, so it had no record of what changed, and disconnecting and connecting the
changed cells' pins, or moving the cells and back, did not make it route them. A test session on the placed
database::

    before: 97 of 231 with guides
    after start: 97 of 231 with guides
    after end (move touch): 97 of 231 with guides
    missing: capture_word_0 capture_word_1 capture_select_high capture_read_low capture_load ...

The 97 nets with guides are released nets, and their guides are the release's, which do not reach the new pins.
The detailed router routes only nets with guides and reports nothing for the others, so the pass counted 0
violations. The route and repair stages now fail on any signal net of two or more pins without a wire
(`check_routed` in `eco/time_capture/common.tcl`), which on this run's route database gives::

    Error: chk.tcl, 3 134 signal nets have no wire: capture_word_0 capture_word_1 capture_select_high ...

The 438 nets released near the changed cells are rerouted too, which would put `nets_rerouted` near 670, against
the goal of 300 derived from the splice.

Repair
------

The repair below ran on this route and so timed the unrouted nets without wires. Its figures are kept for the
record only. Extraction of the routed database gave setup +41.4 ps and hold +2.1 ps over the whole top in func,
as before the change. The shift session listed one endpoint under 5 ps, a capture register's scan input at 4.0 ps. The
first repair pass::

    repair: net12626 takes capture_split_0 in front of its 36 new loads        (core reset copy)
    repair: net18950 takes capture_split_1 in front of its 36 new loads        (scan enable)
    [INFO RSZ-0034] Found 2 slew violations.  Inserted 6 buffers in 2 nets, resized 1 instance
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    shift hold buffers (capture_7_4_repair_shift_hold): 1
    ECO nets rerouted: 14, released near changed cells: 124
    [INFO DRT-0199]   Number of violations = 317.     (then 45, 36, 7, 7, 0)

The second pass found nothing to repair and left the database as it was.

Three starts of the repair stage failed before this one and were mended in the script: `repair_design` stopped
with RSZ-3006 when it tried to buffer the core reset copy, whose other loads were don't-touch; detailed placement
failed on the nine repair cells, which the repair had put at released drivers far from free sites (DPL-0036);
and the loop that placed them read fillers that it had just removed.
