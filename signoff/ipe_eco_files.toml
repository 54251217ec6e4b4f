# ===========================================================================
# ipe_eco_files.toml : build results and limits of the saturation revision
# ===========================================================================

design = "build/eco/src/design.json"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
# The netlist is the patched RTL synthesized anew, so that equiv proves the
# revision's layout against the changed function.
[files]
synth = "build/eco/synth.v"
def   = "build/eco/5_final.def"
gds   = "build/eco/5_final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# The revision starts from release 1.2, the base with the small-image
# change in metal. The spares that release 1.2 took are listed by name, as
# flow/metal_eco.tcl chose them.
[frozen]
start  = "build/metal/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["saturated_count*", "u_smp_b*.full_scale*", "u_window_sum.*_saturated*", "u_neighbor_sum.own_saturated*",
          "spare_parameters_nor2_1_1",
          "spare_parameters_nor2_1_0",
          "spare_parameters_nand2_1_3",
          "spare_parameters_a21oi_1_1",
          "spare_parameters_nor2_1_2",
          "spare_parameters_nor2_1_3",
          "spare_parameters_and2_1_0",
          "spare_parameters_nand2_1_1",
          "spare_parameters_or2_1_1",
          "spare_parameters_inv_1_1",
          "spare_parameters_a21oi_1_0",
          "spare_parameters_inv_1_3"]
reason = "the revision's 19 new registers, which the specification lets join the existing clock-tree leaf nets; each joins a leaf with a load left under the kit's fanout limit of 8, and no tree cell is added, moved or resized; and the 12 spares that release 1.2's change in metal used, which move beside the registers that they serve, since their wires of about 300 um in release 1.2 break the design's load limit (flow/eco_delta.tcl)"

[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 400
