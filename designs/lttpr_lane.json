{
  "top": "lttpr_lane",
  "files": [
    "rtl/lttpr_lane.v",
    "rtl/lane_*.v",
    "rtl/gf256_*.v",
    "rtl/clock_gate.v",
    "rtl/cdc_sync.v",
    "rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lttpr_tb",
    "files": [
      "rtl/lttpr.v",
      "rtl/lttpr_link_control.v",
      "rtl/lttpr_remap.v",
      "rtl/lttpr_train_gen.v",
      "rtl/lttpr_train_check.v",
      "rtl/lttpr_counters.v",
      "rtl/lttpr_apb_regs.v",
      "rtl/lttpr_clock_control.v",
      "rtl/cdc_handshake.v",
      "rtl/cdc_pulse.v",
      "tb/lttpr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ppm",
      "+test=errors",
      "+test=skew",
      "+test=train",
      "+test=enable",
      "+test=resets",
      "+test=apb",
      "+test=cbcorrupt",
      "+test=overflow",
      "+test=rxstart"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lttpr_lane_func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lttpr_model/__init__.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
