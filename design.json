{
  "top": "naos_vd",
  "files": [
    "rtl/vd_pkg.sv",
    "rtl/vd_clock_gate.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeram7_256x32.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/vd_sample_buffer.sv",
    "rtl/vd_stage_write.sv",
    "rtl/vd_stage_read.sv",
    "rtl/vd_preslicer.sv",
    "rtl/vd_staging.sv",
    "rtl/vd_bm_acs.sv",
    "rtl/vd_survivor_mem.sv",
    "rtl/vd_traceback.sv",
    "rtl/vd_subset_table.sv",
    "rtl/vd_reorder.sv",
    "rtl/vd_lane.sv",
    "rtl/vd_ingress.sv",
    "rtl/vd_config.sv",
    "rtl/vd_merge.sv",
    "rtl/vd_reset.sv",
    "rtl/naos_vd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "naos_vd_tb",
    "files": [
      "tb/naos_vd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle80",
      "+test=gaps",
      "+test=sparse",
      "+test=stopblock",
      "+test=restart",
      "+test=config",
      "+test=table",
      "+test=reset",
      "+test=noise",
      "+test=metrics",
      "+test=writes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vd_model.py",
  "platform": "asap7",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "vd_staging",
    "vd_lane"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/naos_vd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
