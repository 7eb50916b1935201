{
  "top": "ftm_top",
  "files": [
    "rtl/ftm_pkg.sv",
    "rtl/ftm_clock_gate.sv",
    "rtl/ftm_toeplitz.sv",
    "rtl/ftm_key_ram.sv",
    "rtl/ftm_action_ram.sv",
    "rtl/ftm_staging_ram.sv",
    "rtl/ftm_bank_compare.sv",
    "rtl/ftm_bank_cache.sv",
    "rtl/ftm_bank_walk.sv",
    "rtl/ftm_bank.sv",
    "rtl/ftm_migrate_walk.sv",
    "rtl/ftm_migrate_export.sv",
    "rtl/ftm_migrate_import.sv",
    "rtl/ftm_migrate_insert.sv",
    "rtl/ftm_migrate.sv",
    "rtl/ftm_top_reset.sv",
    "rtl/ftm_top_age.sv",
    "rtl/ftm_top_config.sv",
    "rtl/ftm_top_request.sv",
    "rtl/ftm_top_insert.sv",
    "rtl/ftm_top_scheduler.sv",
    "rtl/ftm_top_request_crossbar.sv",
    "rtl/ftm_top_response_crossbar.sv",
    "rtl/ftm_top_response.sv",
    "rtl/ftm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8403,
      "target_ns": 0.8403
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftm_tb",
    "files": [
      "tb/ftm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_flow",
      "+test=two_flows",
      "+test=three_flows",
      "+test=import_reject",
      "+test=backpressure",
      "+test=config",
      "+test=reexport",
      "+test=scrub",
      "+test=parity",
      "+test=reset",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ftm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "ftm_bank",
    "ftm_migrate"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftm_top/config.mk",
    "sdc": [
      "constraints/ftm_top.sdc"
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