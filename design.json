{
  "top": "corvus_ske",
  "files": [
    "rtl/ske_pkg.sv",
    "rtl/ske_clock_gate.sv",
    "rtl/ske_sync.sv",
    "rtl/ske_reset_sync.sv",
    "rtl/ske_tile_front.sv",
    "rtl/ske_hypothesis.sv",
    "rtl/ske_magnitude.sv",
    "rtl/ske_tile_report.sv",
    "rtl/ske_tile.sv",
    "rtl/ske_coef_rom.sv",
    "rtl/ske_coef_gen.sv",
    "rtl/ske_divider.sv",
    "rtl/ske_ingress.sv",
    "rtl/ske_spine.sv",
    "rtl/ske_search.sv",
    "rtl/ske_regs.sv",
    "rtl/ske_ring_node.sv",
    "rtl/ske_ring_bridge.sv",
    "rtl/corvus_ske.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corvus_ske_tb",
    "files": [
      "tb/ske_tb_pkg.sv",
      "tb/ske_ring_master.sv",
      "tb/ske_stream_driver.sv",
      "tb/ske_port_monitor.sv",
      "tb/corvus_ske_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skews",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=stream",
      "+test=disable",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=3",
      "+test=ring +seed=4",
      "+test=stream +seed=5",
      "+test=stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ske_model.py",
  "macros": [
    "ske_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corvus_ske/config.mk",
    "sdc": [
      "constraints/corvus_ske.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
