# ===========================================================================
# ipe.toml : sign-off configuration of the base revision
# ===========================================================================

include = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml", "signoff/ipe_files.toml"]

# ---------------------------------------------------------------------------
# Design rule decks
# ---------------------------------------------------------------------------
# The kit's extra rules run on one core each and take hours on this layout,
# so the whole runs keep to the main rules, as the command provides for IHP
# blocks of over 10,000 cells. signoff/ipe_drc_extra.toml runs them alone.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Clock gate bench
# ---------------------------------------------------------------------------
# The top-level testbench sees the design at its ports alone. This bench
# wraps it, counts the edges of every gated clock against the unit's window
# and checks the macro enables during a scan shift, all inside the design.
# It therefore counts for mutants and coverage but not at a release.
[[extra_bench]]
top   = "ipe_tb_gates"
files = [
  "tb/ipe_tb_pkg.sv",
  "tb/ipe_tb_sample_driver.sv",
  "tb/ipe_tb_framing_model.sv",
  "tb/ipe_tb_record_checker.sv",
  "tb/ipe_tb_ahb_master.sv",
  "tb/ipe_tb_ahb_checker.sv",
  "tb/ipe_tb.sv",
  "tb/ipe_tb_gate_checker.sv",
  "tb/ipe_tb_macro_checker.sv",
  "tb/ipe_tb_gates.sv",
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
  "+test=shift +cases=workload",
]
