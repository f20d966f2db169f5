{
  "top": "dolina_rfl",
  "files": [
    "rtl/rfl_sync.sv",
    "rtl/rfl_reset_sync.sv",
    "rtl/rfl_clock_gate.sv",
    "rtl/rfl_sram_256x34.sv",
    "rtl/rfl_rf_128x64.sv",
    "rtl/rfl_sram_64x256.sv",
    "rtl/rfl_walker.sv",
    "rtl/rfl_packer.sv",
    "rtl/rfl_lane.sv",
    "rtl/rfl_ingest.sv",
    "rtl/rfl_arbiter.sv",
    "rtl/rfl_regs.sv",
    "rtl/rfl_reg_bridge.sv",
    "rtl/rfl_ring_node.sv",
    "rtl/rfl_sensor_if.sv",
    "rtl/dolina_rfl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dolina_rfl_tb",
    "files": ["model/rfl_model.sv", "tb/rfl_tb_pkg.sv", "tb/dolina_rfl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nested",
      "+test=window",
      "+test=validity",
      "+test=burst",
      "+test=ready",
      "+test=droop",
      "+test=reset_core",
      "+test=reset_domains",
      "+test=reset_all",
      "+test=ring",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfl_model.sv",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64", "fakeram7_64x256", "thermal_droop_sensor"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_out_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
