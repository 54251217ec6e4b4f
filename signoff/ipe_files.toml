# ===========================================================================
# ipe_files.toml : build results of the base revision
# ===========================================================================

design = "design.json"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
# The routed database is given as DEF, since the open tools cannot read the
# router's own database format.
[files]
synth = "build/ipe/synth.v"
def   = "build/ipe/13_final.def"
gds   = "build/ipe/13_final.gds"
