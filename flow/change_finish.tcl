# ==============================================================================
# change_finish.tcl : final views of a change on the base layers
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] check_spares.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $::env(CHECKPOINT_OUT).odb
write_def     $::env(CHECKPOINT_OUT).def
write_verilog $::env(CHECKPOINT_OUT).v
write_verilog -include_pwr_gnd $::env(CHECKPOINT_OUT).pg.v

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECKPOINT_OUT).spef
read_spef $::env(CHECKPOINT_OUT).spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_design_area
report_sram_clocks
report_leaf_room $cts_fanout_limit $cts_leaf_radius
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 5
    report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The spares that the small-image change took are only counted.
set used {}
foreach line [split [string trim [read [open $::env(SPARES_USED)]]] "\n"] {
    lappend used [lindex $line 0]
}
if {[check_spares $used] > 0} {
    error "change_finish: spare cells are not as the spare stage and the change left them"
}
