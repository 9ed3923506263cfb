{
  "top": "dqs_top",
  "files": [
    "rtl/dqs_pkg.sv",
    "rtl/dqs_axi.sv",
    "rtl/dqs_cfg.sv",
    "rtl/dqs_clock_gate.sv",
    "rtl/dqs_cmd_fifo.sv",
    "rtl/dqs_cmd_out.sv",
    "rtl/dqs_dq_out.sv",
    "rtl/dqs_egress.sv",
    "rtl/dqs_event_buffer.sv",
    "rtl/dqs_evt_in.sv",
    "rtl/dqs_lane_pick.sv",
    "rtl/dqs_part.sv",
    "rtl/dqs_port_sched.sv",
    "rtl/dqs_qs_in.sv",
    "rtl/dqs_regs.sv",
    "rtl/dqs_rf_128x64.sv",
    "rtl/dqs_rf_32x46.sv",
    "rtl/dqs_rf_64x64.sv",
    "rtl/dqs_shaper.sv",
    "rtl/dqs_sync.sv",
    "rtl/dqs_top.sv",
    "rtl/dqs_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqs_tb",
    "files": [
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
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dqs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dqs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Parallel Packet Switch (Iyer, Awadallah and McKeown), on work conservation and mimicking an ideal scheduler"
    ]
  }
}
