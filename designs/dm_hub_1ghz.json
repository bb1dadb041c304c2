{
  "top": "dm_hub",
  "files": [
    "rtl/dm_aligner.sv",
    "rtl/dm_corner_slice.sv",
    "rtl/dm_corner_turn.sv",
    "rtl/dm_hub.sv",
    "rtl/dm_link_fifo.sv",
    "rtl/dm_mapper.sv",
    "rtl/dm_regfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dm_hub_bench_tb",
    "files": [
      "tests/hub/dm_hub_bench_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=edges +seed=1 +period_ns=1.0",
      "+test=credits +seed=2 +period_ns=1.0",
      "+test=late +seed=3 +period_ns=1.0",
      "+test=reset +seed=4 +period_ns=1.0",
      "+test=random +seed=5 +period_ns=1.0",
      "+test=credits +seed=6 +period_ns=1.0",
      "+test=late +seed=7 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dm_hub/setup.tcl",
    "sdc": [
      "constraints/dm_hub_1ghz.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
