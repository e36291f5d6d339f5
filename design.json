{
  "top": "tpe",
  "files": ["rtl/tpe_pkg.sv", "rtl/tpe_sync.sv", "rtl/tpe_clock_gate.sv", "rtl/tpe_sram_256x64.sv", "rtl/tpe_sram_256x128.sv", "rtl/tpe.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "tpe_tb", "files": ["tb/tpe_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/tpe_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
