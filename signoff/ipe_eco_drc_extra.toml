# ===========================================================================
# ipe_eco_drc_extra.toml : saturation revision DRC with the extra rules
# ===========================================================================
# As signoff/ipe_drc_extra.toml, for the saturation revision. Run with
# --only drc.

include  = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml", "signoff/ipe_eco_files.toml"]
patience = 3
