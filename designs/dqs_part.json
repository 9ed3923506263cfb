{
  "top": "dqs_part",
  "files": [
    "rtl/dqs_pkg.sv",
    "rtl/dqs_cfg.sv",
    "rtl/dqs_clock_gate.sv",
    "rtl/dqs_cmd_out.sv",
    "rtl/dqs_event_buffer.sv",
    "rtl/dqs_evt_in.sv",
    "rtl/dqs_lane_pick.sv",
    "rtl/dqs_part.sv",
    "rtl/dqs_port_sched.sv",
    "rtl/dqs_rf_128x64.sv",
    "rtl/dqs_rf_32x46.sv",
    "rtl/dqs_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dqs_tb",
    "files": [
      "rtl/dqs_axi.sv",
      "rtl/dqs_cmd_fifo.sv",
      "rtl/dqs_dq_out.sv",
      "rtl/dqs_egress.sv",
      "rtl/dqs_qs_in.sv",
      "rtl/dqs_regs.sv",
      "rtl/dqs_rf_64x64.sv",
      "rtl/dqs_shaper.sv",
      "rtl/dqs_sync.sv",
      "rtl/dqs_top.sv",
      "model/dqs_ref_model.sv",
      "tb/dqs_tb_pkg.sv",
      "tb/dqs_qm_model.sv",
      "tb/dqs_egress_model.sv",
      "tb/dqs_fifo_follower.sv",
      "tb/dqs_checker.sv",
      "tb/dqs_axi_master.sv",
      "tb/dqs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fairness",
      "+test=packet",
      "+test=events",
      "+test=order",
      "+test=pause",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=drr",
      "+test=egress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dqs_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dqs_part/config.mk",
    "sdc": [
      "constraints/dqs_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
