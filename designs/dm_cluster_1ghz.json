{
  "top": "dm_cluster",
  "files": [
    "rtl/dm_clock_gate.sv",
    "rtl/dm_cluster.sv",
    "rtl/dm_comp_table.sv",
    "rtl/dm_engine.sv",
    "rtl/dm_engine_bit_fifo.sv",
    "rtl/dm_engine_booth.sv",
    "rtl/dm_engine_boundary.sv",
    "rtl/dm_engine_precompute.sv",
    "rtl/dm_engine_reciprocal.sv",
    "rtl/dm_engine_renormalize.sv",
    "rtl/dm_engine_shadow.sv",
    "rtl/dm_engine_shift.sv",
    "rtl/dm_payload_buffer.sv",
    "rtl/dm_ram_64x21.sv",
    "rtl/dm_ram_64x28.sv"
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
    "top": "rowan_dm_tb",
    "files": [
      "rtl/dm_aligner.sv",
      "rtl/dm_config.sv",
      "rtl/dm_corner_slice.sv",
      "rtl/dm_corner_turn.sv",
      "rtl/dm_hub.sv",
      "rtl/dm_link_fifo.sv",
      "rtl/dm_mapper.sv",
      "rtl/dm_regfile_128x64.sv",
      "rtl/dm_regport.sv",
      "rtl/dm_regport_core_side.sv",
      "rtl/dm_regport_reg_side.sv",
      "rtl/dm_reset_sync.sv",
      "rtl/dm_sequencer.sv",
      "rtl/dm_sync.sv",
      "rtl/rowan_dm.sv",
      "tb/dm_model_pkg.sv",
      "tb/dm_bench_pkg.sv",
      "tb/dm_reg_master.sv",
      "tb/rowan_dm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=random +seed=3 +period_ns=1.0",
      "+test=exhaust +seed=4 +period_ns=1.0",
      "+test=oversize +seed=10 +period_ns=1.0",
      "+test=backlog +seed=5 +period_ns=1.0",
      "+test=starve +seed=11 +period_ns=1.0",
      "+test=late +seed=12 +period_ns=1.0",
      "+test=registers +seed=6 +period_ns=1.0",
      "+test=core_reset +seed=7 +period_ns=1.0",
      "+test=port_reset +seed=8 +period_ns=1.0",
      "+test=reg_reset +seed=9 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dm_model_pkg.sv",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dm_cluster/setup.tcl",
    "sdc": [
      "constraints/dm_cluster_1ghz.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
