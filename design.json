{
  "top": "tpe",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/aging_scan.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_slave.sv",
    "rtl/beat_scan.sv",
    "rtl/cdc_handshake.sv",
    "rtl/core_regs.sv",
    "rtl/counter_bank.sv",
    "rtl/ctx_mem.sv",
    "rtl/cuckoo_table.sv",
    "rtl/dnp3_classify.sv",
    "rtl/dnp3_crc_prefix.sv",
    "rtl/dnp3_crc_unshift.sv",
    "rtl/event_out.sv",
    "rtl/extract_lane.sv",
    "rtl/ingress.sv",
    "rtl/matcher.sv",
    "rtl/msg_queue.sv",
    "rtl/parser.sv",
    "rtl/time_window.sv",
    "rtl/tpe.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_256x128.sv",
    "rtl/tpe_sram_256x64.sv",
    "rtl/tpe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "model/tpe_model.sv",
      "tb/tpe_tb_pkg.sv",
      "tb/tpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_handshake",
      "+test=stalls",
      "+test=fill",
      "+test=aging",
      "+test=dnp3",
      "+test=hazards",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/tpe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
