{
  "top": "rdo",
  "files": [
    "rtl/rdo_clock_gate.sv",
    "rtl/rdo_sram_256x128.sv",
    "rtl/rdo_sram_256x64.sv",
    "rtl/rdo_lane_entry.sv",
    "rtl/rdo_lane_pred.sv",
    "rtl/rdo_lane_fxfm.sv",
    "rtl/rdo_lane_quant.sv",
    "rtl/rdo_lane_ixfm.sv",
    "rtl/rdo_lane_recon.sv",
    "rtl/rdo_lane_cost.sv",
    "rtl/rdo_lane_read.sv",
    "rtl/rdo_lane_ctrl.sv",
    "rtl/rdo_lane.sv",
    "rtl/rdo_reset_sync.sv",
    "rtl/rdo_ingest.sv",
    "rtl/rdo_dispatch.sv",
    "rtl/rdo_decide.sv",
    "rtl/rdo_stream.sv",
    "rtl/rdo_csr.sv",
    "rtl/rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdo_tb",
    "files": [
      "tb/rdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=slow",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=axi",
      "+test=framing",
      "+test=corners",
      "+test=gaps_reset +seed=3",
      "+test=first_last",
      "+test=held_errors",
      "+test=cu_count"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rdo_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdo/config.mk",
    "sdc": [
      "constraints/rdo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
