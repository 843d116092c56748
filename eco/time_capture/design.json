{
  "top": "kearsarge_ccb",
  "files": [
    "build/time_capture/src/rtl/ccb_pkg.sv",
    "build/time_capture/src/rtl/ccb_clock_gate.sv",
    "build/time_capture/src/rtl/ccb_sram_128x64.sv",
    "build/time_capture/src/rtl/ccb_block_lock.sv",
    "build/time_capture/src/rtl/ccb_frame_align.sv",
    "build/time_capture/src/rtl/ccb_elastic_buffer.sv",
    "build/time_capture/src/rtl/ccb_rate_comp.sv",
    "build/time_capture/src/rtl/ccb_delay_monitor.sv",
    "build/time_capture/src/rtl/ccb_lane.sv",
    "build/time_capture/src/rtl/ccb_partition_regs.sv",
    "build/time_capture/src/rtl/ccb_partition.sv",
    "build/time_capture/src/rtl/ccb_sync.sv",
    "build/time_capture/src/rtl/ccb_reset_control.sv",
    "build/time_capture/src/rtl/ccb_apb_slave.sv",
    "build/time_capture/src/rtl/ccb_reg_cdc.sv",
    "build/time_capture/src/rtl/ccb_reg_bus.sv",
    "build/time_capture/src/rtl/ccb_time_base.sv",
    "build/time_capture/src/rtl/ccb_fabric_bus.sv",
    "build/time_capture/src/rtl/ccb_phy_control.sv",
    "build/time_capture/src/rtl/kearsarge_ccb.sv"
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
      "build/time_capture/src/tb/ccb_tb_pkg.sv",
      "build/time_capture/src/tb/ccb_tb_apb.sv",
      "build/time_capture/src/tb/ccb_tb.sv"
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
  "model": "build/time_capture/src/model/lane.py",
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
