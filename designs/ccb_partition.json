{
  "top": "ccb_partition",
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
    "rtl/ccb_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ccb_tb",
    "files": [
      "rtl/ccb_sync.sv",
      "rtl/ccb_reset_control.sv",
      "rtl/ccb_apb_slave.sv",
      "rtl/ccb_reg_cdc.sv",
      "rtl/ccb_reg_bus.sv",
      "rtl/ccb_time_base.sv",
      "rtl/ccb_fabric_bus.sv",
      "rtl/ccb_phy_control.sv",
      "rtl/kearsarge_ccb.sv",
      "tb/ccb_tb_pkg.sv",
      "tb/ccb_tb_apb.sv",
      "tb/ccb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_w0",
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=lock",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=target",
      "+test=delay"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "sdc/ccb_partition_func.sdc",
      "sdc/ccb_partition_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
