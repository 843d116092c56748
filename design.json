{
  "top": "kearsarge_ccb",
  "files": [
    "rtl/ccb_pkg.sv",
    "rtl/ccb_clock_gate.sv",
    "rtl/ccb_sram_128x64.sv",
    "rtl/ccb_block_lock.sv",
    "rtl/ccb_frame_align.sv",
    "rtl/ccb_elastic_buffer.sv",
    "rtl/ccb_rate_comp.sv",
    "rtl/ccb_delay_monitor.sv",
    "rtl/ccb_lane.sv",
    "rtl/ccb_partition_regs.sv",
    "rtl/ccb_partition.sv",
    "rtl/ccb_sync.sv",
    "rtl/ccb_reset_control.sv",
    "rtl/ccb_apb_slave.sv",
    "rtl/ccb_reg_cdc.sv",
    "rtl/ccb_reg_bus.sv",
    "rtl/ccb_time_base.sv",
    "rtl/ccb_fabric_bus.sv",
    "rtl/ccb_phy_control.sv",
    "rtl/kearsarge_ccb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccb_tb",
    "files": [
      "tb/ccb_tb_pkg.sv",
      "tb/ccb_tb_apb.sv",
      "tb/ccb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=lock",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=target",
      "+test=delay",
      "+test=capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "ccb_partition",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "sdc/kearsarge_ccb_func.sdc",
      "sdc/kearsarge_ccb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
