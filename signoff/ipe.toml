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
