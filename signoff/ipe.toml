# ===========================================================================
# ipe.toml : sign-off configuration of the base revision
# ===========================================================================

include = "signoff/ipe.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------
[files]
synth = "build/ipe/synth.v"
def   = "build/ipe/6_detail.def"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipe_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the kit's SRAM views state the read-data capacitance limit as 6.4e-14 under a picofarad unit, which no cell meets; the SDC holds these pins to 0.064 pF, where the views' delay tables end"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with scan_out tied low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
