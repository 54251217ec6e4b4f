# ==============================================================================
# cts_repair.tcl : setup and hold repair on the clock tree
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trees.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# Port delays follow the mean register arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The reset tree is held while slew and load are repaired, since that repair
# pads it with chains of slew buffers. Timing repair may then size it.
set reset_nets [reset_tree]
puts "cts_repair: [llength $reset_nets] reset tree nets held during repair_design"
set_dont_touch $reset_nets
repair_design -cap_margin $load_margin -slew_margin $slew_margin
unset_dont_touch $reset_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Timing repair leaves some nets over the load limit, so slew and load are
# repaired once more, with the reset tree held again, and setup after it.
set reset_nets [reset_tree]
set_dont_touch $reset_nets
repair_design -cap_margin $load_margin -slew_margin $slew_margin
unset_dont_touch $reset_nets
repair_timing -setup -setup_margin $setup_margin

detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_sram_clocks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
