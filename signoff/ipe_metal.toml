# ===========================================================================
# ipe_metal.toml : sign-off of release 1.2, changed in metal
# ===========================================================================

include = ["signoff/ipe.limits.toml", "signoff/ipe_power_sources.toml", "signoff/ipe_common.toml"]

design = "$metal/src/design.json"

# The build folder of the change; a trial build of flow/metal.mk in a folder
# of its own is judged with -D metal=FOLDER (run metal-m5-1).
[vars]
metal = "build/metal"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
# The netlist is the patched RTL synthesized anew, so that equiv proves the
# changed layout against the changed function.
[files]
synth = "$metal/synth.v"
def   = "$metal/final.def"
gds   = "$metal/final.gds"

# ---------------------------------------------------------------------------
# Design rule decks
# ---------------------------------------------------------------------------
# As for the base revision: the front-end layers are those of release 1.1,
# whose extra rules run apart.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Frozen base layers and supply grid
# ---------------------------------------------------------------------------
[frozen]
start  = "build/ipe/13_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]
reason = "release 1.2 changes metal and via layers below Metal5 only; the supply grid's layers are held"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
