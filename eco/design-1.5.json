{
  "top": "iqc",
  "files": [
    "build/eco/1.5/rtl/iqc_pkg.sv",
    "build/eco/1.5/rtl/iqc_sync.sv",
    "build/eco/1.5/rtl/iqc_clock_gate.sv",
    "build/eco/1.5/rtl/iqc_sram_256x64.sv",
    "build/eco/1.5/rtl/iqc_sram_256x128.sv",
    "build/eco/1.5/rtl/iqc_sram_64x21.sv",
    "build/eco/1.5/rtl/iqc_sram_64x28.sv",
    "build/eco/1.5/rtl/iqc_capture.sv",
    "build/eco/1.5/rtl/iqc_sequencer.sv",
    "build/eco/1.5/rtl/iqc_filter.sv",
    "build/eco/1.5/rtl/iqc_ident.sv",
    "build/eco/1.5/rtl/iqc_precomp.sv",
    "build/eco/1.5/rtl/iqc_store_check.sv",
    "build/eco/1.5/rtl/iqc_taps.sv",
    "build/eco/1.5/rtl/iqc_config_mgmt.sv",
    "build/eco/1.5/rtl/iqc_config_core.sv",
    "build/eco/1.5/rtl/iqc_config.sv",
    "build/eco/1.5/rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_mgmt",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb_tap_monitor.sv",
      "tb/iqc_tb_stream_monitor.sv",
      "tb/iqc_tb_power_monitor.sv",
      "tb/iqc_tb_ready_monitor.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +power_rules=1.1",
      "+case=grid +seed=2 +power_rules=1.2",
      "+case=absent +seed=3 +power_rules=1.2",
      "+case=saturation +seed=4 +power_rules=1.2",
      "+case=steps +seed=5 +power_rules=1.2",
      "+case=enables +seed=6 +power_rules=1.2",
      "+case=triggers +seed=7 +power_rules=1.2",
      "+case=config +seed=8 +power_rules=1.2",
      "+case=restore_1_3 +seed=9 +tap_store_image=tests/cases/restore_1_3.store +tap_store_upset=8:20:3 +power_rules=1.2",
      "+case=tap_store_1_3 +seed=10 +tap_store_image=tests/cases/tap_store_1_3.store +tap_store_upset=41:27:2 +power_rules=1.2",
      "+case=core_reset +seed=11 +power_rules=1.2",
      "+case=mgmt_reset +seed=12 +power_rules=1.2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqc_model_1_3.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x21",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
