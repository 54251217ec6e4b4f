# ==============================================================================
# route_global.tcl : global route, congestion and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 holds the grid and
# TopMetal2 belongs to the chip.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Overflow stops the flow here: detailed routing cannot close it.
set congestion $::env(CHECKPOINT_OUT).congestion.rpt
global_route -congestion_report_file $congestion -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_guides $::env(CHECKPOINT_OUT).guide
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
