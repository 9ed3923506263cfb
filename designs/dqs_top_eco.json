{
  "top": "dqs_top",
  "files": [
    "build/eco_rtl/dqs_pkg.sv",
    "build/eco_rtl/dqs_axi.sv",
    "build/eco_rtl/dqs_cfg.sv",
    "build/eco_rtl/dqs_clock_gate.sv",
    "build/eco_rtl/dqs_cmd_fifo.sv",
    "build/eco_rtl/dqs_cmd_out.sv",
    "build/eco_rtl/dqs_dq_out.sv",
    "build/eco_rtl/dqs_egress.sv",
    "build/eco_rtl/dqs_event_buffer.sv",
    "build/eco_rtl/dqs_evt_in.sv",
    "build/eco_rtl/dqs_lane_pick.sv",
    "build/eco_rtl/dqs_part.sv",
    "build/eco_rtl/dqs_port_sched.sv",
    "build/eco_rtl/dqs_qs_in.sv",
    "build/eco_rtl/dqs_regs.sv",
    "build/eco_rtl/dqs_rf_128x64.sv",
    "build/eco_rtl/dqs_rf_32x46.sv",
    "build/eco_rtl/dqs_rf_64x64.sv",
    "build/eco_rtl/dqs_shaper.sv",
    "build/eco_rtl/dqs_sync.sv",
    "build/eco_rtl/dqs_top.sv",
    "build/eco_rtl/dqs_write_back.sv"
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
      "+test=workload +class7_override",
      "+test=latency +class7_override",
      "+test=fairness +class7_override",
      "+test=packet +class7_override",
      "+test=events +class7_override",
      "+test=order +class7_override",
      "+test=pause +class7_override",
      "+test=core_reset +class7_override",
      "+test=axi_reset +class7_override",
      "+test=registers +class7_override",
      "+test=drr +class7_override",
      "+test=class7 +class7_override"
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
