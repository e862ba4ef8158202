{
  "top": "ske_tile",
  "files": [
    "rtl/ske_pkg.sv",
    "rtl/ske_clock_gate.sv",
    "rtl/ske_sync.sv",
    "rtl/ske_reset_sync.sv",
    "rtl/ske_tile_front.sv",
    "rtl/ske_hypothesis.sv",
    "rtl/ske_magnitude.sv",
    "rtl/ske_tile_report.sv",
    "rtl/ske_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "corvus_ske_tb",
    "files": [
      "rtl/ske_coef_rom.sv",
      "rtl/ske_coef_gen.sv",
      "rtl/ske_divider.sv",
      "rtl/ske_ingress.sv",
      "rtl/ske_spine.sv",
      "rtl/ske_search.sv",
      "rtl/ske_regs.sv",
      "rtl/ske_ring_node.sv",
      "rtl/ske_ring_bridge.sv",
      "rtl/corvus_ske.sv",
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
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ske_tile/config.mk",
    "sdc": [
      "constraints/ske_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
