# ==============================================================================
# eco_route.tcl : detailed route of the nets that the delta touched
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Nets that kept their wires keep them; the router routes the rest on the
# guides of the delta stage.
read_guides $::env(GUIDES)
detailed_route -output_drc $::env(CHECKPOINT_OUT).drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed $route_seed -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The new wires are checked as the base routes were. Diodes go in only where
# a rule breaks, and the router then takes the nets again.
set violations [check_antennas]
if {$violations > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -or_seed $route_seed
    check_antennas
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set markers [hook_route_finish]
puts "eco_route: $markers router markers left"
hook_wiring_check

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
