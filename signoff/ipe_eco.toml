# ===========================================================================
# ipe_eco.toml : sign-off configuration of the saturation revision
# ===========================================================================

include = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml", "signoff/ipe_eco_files.toml"]

# ---------------------------------------------------------------------------
# Design rule decks
# ---------------------------------------------------------------------------
# As for the base revision; signoff/ipe_eco_drc_extra.toml runs the extra
# rules alone.
[decks]
extra_rules = false
