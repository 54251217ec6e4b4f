# ===========================================================================
# ipe_drc_extra.toml : DRC with the kit's extra rules, long time-out
# ===========================================================================
# The base configuration with every tool's time-out tripled, for the DRC
# attempt with the extra rules on the final GDS, split over several cores.

include  = ["signoff/ipe.toml"]
patience = 3
