# ==============================================================================
# write_spef.tcl : nominal parasitics of the final layout
# ==============================================================================

read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit's rules hold one nominal model. The minimum and maximum corners are
# written from this file by make, with every capacitance scaled.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_OUT)
