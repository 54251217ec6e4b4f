# ===========================================================================
# ipe_common.toml : sign-off settings shared by both revisions
# ===========================================================================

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
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the AHB slave takes word accesses only, so the byte address bits are not decoded, and NONSEQ and SEQ transfers are served alike, so only htrans[1] marks an active transfer"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_handshake_fabric.request", "u_handshake_core.acknowledge", "u_handshake_core.core_running"]
reason = "four-phase handshake request and acknowledge, and the core-running state for the fabric, each through a two-stage ipe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake_fabric.request_word", "u_handshake_fabric.request_word_valid"]
to     = ["u_handshake_core.capture_word", "u_handshake_core.capture_valid"]
reason = "threshold word, held while the request is high and captured by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake_core.status_word", "u_handshake_core.status_word_valid"]
to     = ["u_handshake_fabric.status_copy", "u_handshake_fabric.status_copy_valid"]
reason = "status bundle, held from before the acknowledge rises and taken by the fabric only on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The feed points stand in signoff/ipe_power_sources.toml, written from the
# final DEF where the chip's TopMetal2 straps, 200 um apart with VDD and VSS
# taking turns, cross the block's TopMetal1 stripes.
[power]
workload = "test=workload"
