# ==============================================================================
# route_detail.tcl : detailed route on the global guides
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
read_guides $::env(GUIDES)
detailed_route -output_drc $::env(CHECKPOINT_OUT).drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_antennas
hook_wiring_check

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
