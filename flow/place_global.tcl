# ==============================================================================
# place_global.tcl : timing and routability driven global placement
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Routing model
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each SRAM read port feeds its capture register with no logic between, so
# repairs must not buffer these nets.
set read_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"]]
set_dont_touch $read_nets
puts "place_global: [llength $read_nets] SRAM read nets held unbuffered"

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
