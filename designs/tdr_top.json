{
  "top": "tdr_top",
  "files": [
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_sync2.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_sram_256x128.sv",
    "rtl/tdr_sram_128x64.sv",
    "rtl/tdr_ingress.sv",
    "rtl/tdr_topk.sv",
    "rtl/tdr_staging.sv",
    "rtl/tdr_cand_store.sv",
    "rtl/tdr_xsrc.sv",
    "rtl/tdr_token_store.sv",
    "rtl/tdr_desc_queue.sv",
    "rtl/tdr_egress.sv",
    "rtl/tdr_slice.sv",
    "rtl/tdr_alloc_queue.sv",
    "rtl/tdr_alloc.sv",
    "rtl/tdr_xbar_sched.sv",
    "rtl/tdr_xbar.sv",
    "rtl/tdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_egress",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_egress_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tdr_tb",
    "files": [
      "tb/tdr_tb_pkg.sv",
      "tb/tdr_tb_ingress.sv",
      "tb/tdr_tb_egress.sv",
      "tb/tdr_tb_reset_track.sv",
      "tb/tdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=capacity",
      "+test=config_stream",
      "+test=backpressure",
      "+test=core_reset",
      "+test=scan_checks",
      "+test=egress_reset",
      "+test=malformed",
      "+test=one_slice",
      "+test=batch_mix",
      "+test=xbar_replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "tdr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdr_top/config.mk",
    "sdc": [
      "constraints/tdr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
