# ===========================================================================
# ipe_eco_gates.toml : saturation revision with the clock gate bench
# ===========================================================================
# The saturation revision's configuration with the clock gate bench of
# signoff/ipe.toml as an extra bench, on the revision's patched copy of the
# bench. Run with --only lock,design,bench,mutants,coverage, apart from the
# revision's whole sign-off, which keeps signoff/ipe_eco.toml as released.

include = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml", "signoff/ipe_eco_files.toml"]

[decks]
extra_rules = false

[[extra_bench]]
top   = "ipe_tb_gates"
files = [
  "build/eco/src/tb/ipe_tb_pkg.sv",
  "build/eco/src/tb/ipe_tb_sample_driver.sv",
  "build/eco/src/tb/ipe_tb_framing_model.sv",
  "build/eco/src/tb/ipe_tb_record_checker.sv",
  "build/eco/src/tb/ipe_tb_ahb_master.sv",
  "build/eco/src/tb/ipe_tb_ahb_checker.sv",
  "build/eco/src/tb/ipe_tb.sv",
  "build/eco/src/tb/ipe_tb_gate_checker.sv",
  "build/eco/src/tb/ipe_tb_macro_checker.sv",
  "build/eco/src/tb/ipe_tb_gates.sv",
]
plusargs = [
  "+test=workload",
  "+test=core_reset",
  "+test=fabric_reset",
  "+test=framing",
  "+test=images",
  "+test=thresholds",
  "+test=ahb",
  "+test=stream +seed=1",
  "+test=stream +seed=2",
  "+test=saturation",
  "+test=stream +seed=3 +cases=stream_saturation",
  "+test=shift +cases=workload",
]
