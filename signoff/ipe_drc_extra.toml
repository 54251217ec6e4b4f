# ===========================================================================
# ipe_drc_extra.toml : base revision DRC with the kit's extra rules
# ===========================================================================
# The base configuration without the deck setting, so that the extra rules
# run, and with every tool's time-out tripled. Run with --only drc.

include  = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml", "signoff/ipe_files.toml"]
patience = 3
