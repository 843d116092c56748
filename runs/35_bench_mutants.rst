Bench answers to the mutation survivors
=======================================

The mutation checks of runs 33 (partition) and 34 (top) left five survivors at the partition and three at the top.
Each was traced to the behaviour at the ports that it changes. Three were not exercised by any run, and the bench
got a test for each:

- bit 14 of `lane_slip_count` stuck at 0: no run made more than a few hundred slips. The `registers` run now sets
  `slip_wait` to 0 and sends 16,500 blocks with invalid headers on every lane, one every other cycle, and reads
  `SLIP_COUNT` against the bench's own count.
- the start flag of buffer entry 31 stuck at 0: a hyperframe is 192 times the buffer, so every start block of a
  run lands in the same entry as the first. The `lock` run now ends with a row of 132 start blocks on every lane,
  which puts a start flag in every entry, and each must leave with `fabric_start`.
- `aligned` stuck at 1 in the aligner's restart term: after a missing start block the counters stand at the
  hyperframe's last block, and only a start block that comes before the next boundary tells the difference. In
  the `lock` run the lanes that begin late (slips before lock, slow PHY) now miss their second start block and get
  one 64 blocks later, which must align them at once.

The hyperframe wrap survivor needs 150 hyperframes, about 3.7 million cycles, so it got a long run of its own,
`+test=radio_frame`, which is not in the sign-off list. The other four were argued from the RTL in the plan's
section on mutation testing: three are equivalent at the ports, and `reg_addr_port[4]` can only change words of a
lane that the APB slave never forwards.

What ran
--------

`signoff run signoff/ccb_partition.toml --only lock,design,bench,mutants -j 2` and `signoff run
signoff/kearsarge_ccb.toml --only lock,design,bench,coverage,mutants -j 2`, side by side, each with its own `--out`
folder, on a shared machine with a load of about 14. They ran first at commit `6fa140a` and again at `c1fc8e0`,
which adds the lane check after a core reset, with the same verdicts and counts. The second pair::

    ccb_partition  PASS  bench    11 of 11 items passed, 244 s    (the runs took 47 s in all)
                   PASS  mutants  2 of 2 items passed, 1091 s
    kearsarge_ccb  PASS  bench    12 of 12 items passed, 473 s    (the runs took 42 s in all)
                   PASS  coverage 3 of 3 items passed, 478 s      (lines 99.101 %, branches 97.835 %, as in run 34)
                   PASS  mutants  2 of 2 items passed, 1895 s

Both draws were the same as in runs 33 and 34. Lines from the partition's `mutants.csv`::

    2,all,caught,test=registers,"rtl/ccb_partition_regs.sv:137: bit 14 of the value after 'if (reset) begin' stuck at 0, in the logic of u_regs.g_lane[0].lane_slip_count (Yosys's $mux, pin Y, bit 14 of 16)"
    13,all,caught,test=lock,"rtl/ccb_elastic_buffer.sv:89: bit 31 of 'entry_start[write_pointer[6:0]] <= in_start' stuck at 0, in the logic of g_lane[2].u_lane.u_buffer.entry_start (Yosys's $bwmux, pin Y, bit 31 of 128)"
    109,control,caught,test=lock,"rtl/ccb_frame_align.sv:48: g_lane[0].u_lane.u_frame_align.aligned stuck at 1 in '!aligned', in the logic of g_lane[0].u_lane.u_frame_align.restart"
    3,all,survived,,"rtl/ccb_partition.sv:65: reg_addr_port[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 8)"
    102,control,survived,,"rtl/ccb_rate_comp.sv:49: '!read_next' stuck at 1 in 'send && !empty && !below_band && !read_next', in the logic of g_lane[0].u_lane.u_buffer.read_head"

and the failures that caught them::

    lane 0 SLIP_COUNT after a slip on every block at 16'h8008 read 00000075, expected 00004075 (mask ffffffff)
    lane 2: fabric_start 0 for a KIND_START at cycle 142378
    lane 0 after a missing start block and a start soon after at 16'h8004 read 01000201, expected 00000207 (mask 00000f07)

At the top the three survivors stand as before (90, 96 and 100). The long run was built by hand with Verilator from this change's bench
and run once on the RTL and once on the top's mutated netlist with mutant 90 on. It passed
on the RTL in 227 s and failed with the mutant in 358 s::

    BENCH FAIL at 3482223.300 ns: lane 21: LANE_STATUS 80000803, expected hyperframe 0, locked and aligned

.. list-table::
   :header-rows: 1

   * - level
     - caught, all (at least 26 of 30)
     - caught, control (at least 14 of 20)
     - survivors
   * - partition, run 33
     - 27 of 30
     - 18 of 20
     - 5
   * - partition, run 35
     - 29 of 30
     - 19 of 20
     - 2
   * - top, run 34
     - 30 of 30
     - 17 of 20
     - 3
   * - top, run 35
     - 30 of 30
     - 17 of 20
     - 3

Bench time
----------

The new tests lengthen `registers` from 61,914 to 101,447 cycles and `lock` from 139,683 to 147,568. With both bench binaries run one after
the other on the same loaded machine, twice each, `registers` took 1.9 and 2.8 s before and 3.7 and 3.8 s after,
and the eight runs together 37.9 and 41.6 s before against 39.1 and 39.6 s after, so the machine's load moved the
totals more than the change did. Both sign-off bench checks printed their note that the runs took over 40 s (42 and
47 s); run 34 measured 30.7 s for the runs before the change on a quieter machine. The long run adds nothing to CI.

Also checked
------------

- A copy of `delay_nominal.memh` with reading 0's exit time raised from 191 to 192 made `+test=delay_nominal`
  fail once on each of the 32 lanes; the committed case passed.
- The `workload` run printed `latency_cycles` 11 and `latency_spread_cycles` 0 at both levels.
- The `core_reset` run got a last reset in which every lane is sent invalid headers, so that its first slip marks
  the first block it took after the release. All 32 lanes took their first block 68 cycles after `core_rst_n` rose.
  Built by hand with the stretch of `ccb_reset_control` cut from 64 to 32 cycles, the run failed with
  `a lane took a block 36 cycles after core_rst_n rose, inside the stretched reset` (and the APB checks failed too).

Not done
--------

- `reg_addr_port[4]` and the hyperframe wrap stay survivors of the sign-off draw, and the equivalent mutants 96,
  100 and 102 were not proved by the sign-off command, whose analysis did not decide them.
- The lanes' first block after a core reset is measured and held equal on all lanes and outside the 64 cycles,
  but not checked against a stated cycle, because the specification gives the stretch only as a minimum.
