{
  "top": "tmu",
  "files": [
    "build/revc/step3/rtl/tmu_pkg.sv",
    "build/revc/step3/rtl/tmu_skid.sv",
    "build/revc/step3/rtl/tmu_clock_gate.sv",
    "build/revc/step3/rtl/tmu_reset_sync.sv",
    "build/revc/step3/rtl/tmu_sram_256x128.sv",
    "build/revc/step3/rtl/tmu_match_table.sv",
    "build/revc/step3/rtl/tmu_match_list.sv",
    "build/revc/step3/rtl/tmu_match_engine.sv",
    "build/revc/step3/rtl/tmu_hdr_ingress.sv",
    "build/revc/step3/rtl/tmu_cmd_ingress.sv",
    "build/revc/step3/rtl/tmu_ring_writer.sv",
    "build/revc/step3/rtl/tmu_ring_bank.sv",
    "build/revc/step3/rtl/tmu_ring_manager.sv",
    "build/revc/step3/rtl/tmu_delivery.sv",
    "build/revc/step3/rtl/tmu_completion.sv",
    "build/revc/step3/rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.06667, "target_ns": 1.06667}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tmu_tb",
    "files": ["build/revc/step3/tb/tmu_model.sv", "build/revc/step3/tb/tmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering +then=ring_held",
      "+test=wildcard",
      "+test=host_list +then=host_order",
      "+test=credit_reserve",
      "+test=host_age",
      "+test=reset",
      "+test=backpressure",
      "+test=reserved_context",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revc/step3/tb/tmu_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tmu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
