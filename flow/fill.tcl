# ==============================================================================
# fill.tcl : filler cells in the free sites of the rows
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------
# Plain fillers only: the kit's decap cells break the Metal1 spacing rule
# beside some neighbours.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
