{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_skid.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_sram_256x128.sv",
    "rtl/tmu_match_table.sv",
    "rtl/tmu_match_list.sv",
    "rtl/tmu_match_engine.sv",
    "rtl/tmu_hdr_ingress.sv",
    "rtl/tmu_cmd_ingress.sv",
    "rtl/tmu_ring_writer.sv",
    "rtl/tmu_ring_bank.sv",
    "rtl/tmu_ring_manager.sv",
    "rtl/tmu_delivery.sv",
    "rtl/tmu_completion.sv",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.06667, "target_ns": 1.06667}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tmu_tb",
    "files": ["tb/tmu_model.sv", "tb/tmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering +then=ring_held",
      "+test=wildcard",
      "+test=host_list +then=host_order",
      "+test=host_ring",
      "+test=host_age",
      "+test=reset",
      "+test=backpressure",
      "+test=config",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmu_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
