{
  "top": "bru",
  "files": [
    "rtl/bru_sync.v",
    "rtl/bru_reset_sync.v",
    "rtl/bru_clock_gate.v",
    "rtl/bru_sram_256x256.v",
    "rtl/bru_regfile_128x64.v",
    "rtl/bru_fp_minmax.v",
    "rtl/bru_box_merge.v",
    "rtl/bru_exact_diff.v",
    "rtl/bru_plane_quant.v",
    "rtl/bru_ingress.v",
    "rtl/bru_arrival.v",
    "rtl/bru_header_store.v",
    "rtl/bru_box_store.v",
    "rtl/bru_union.v",
    "rtl/bru_exponent.v",
    "rtl/bru_requant_lane.v",
    "rtl/bru_node_writer.v",
    "rtl/bru_apb.v",
    "rtl/bru_regs.v",
    "rtl/bru.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=float",
      "+test=slot_limit",
      "+test=errors",
      "+test=registers",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tests/model/bru_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
