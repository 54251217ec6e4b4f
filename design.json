{
  "top": "ipe",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_parameters_pkg.sv",
    "rtl/ipe_sync.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_sram_1024x64.sv",
    "rtl/ipe_sram_64x64.sv",
    "rtl/ipe_sram_512x64.sv",
    "rtl/ipe_sample_writer.sv",
    "rtl/ipe_sequencer.sv",
    "rtl/ipe_window_sum.sv",
    "rtl/ipe_neighbor_sum.sv",
    "rtl/ipe_cleaning.sv",
    "rtl/ipe_moments_accumulator.sv",
    "rtl/ipe_moments.sv",
    "rtl/ipe_parameters_sequencer.sv",
    "rtl/ipe_parameters_engine.sv",
    "rtl/ipe_parameters.sv",
    "rtl/ipe_handshake_core.sv",
    "rtl/ipe_handshake_fabric.sv",
    "rtl/ipe_ahb_regs.sv",
    "rtl/ipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipe_tb",
    "files": [
      "tb/ipe_tb_pkg.sv",
      "tb/ipe_tb_sample_driver.sv",
      "tb/ipe_tb_framing_model.sv",
      "tb/ipe_tb_record_checker.sv",
      "tb/ipe_tb_ahb_master.sv",
      "tb/ipe_tb_ahb_checker.sv",
      "tb/ipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench/*.hex"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=framing",
      "+test=images",
      "+test=thresholds",
      "+test=ahb",
      "+test=stream +seed=1",
      "+test=stream +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
