# ==============================================================================
# place_detail.tcl : repair, legalization and placement timing
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# The scan enable reaches every flop. The functional constraints that the
# flow reads hold it at 0, so this repair sizes its tree for load, slew and
# fanout and not for timing, and leaves its port net as it is. It switches in
# test mode, where the shift constraints time it against their 40 ns period;
# the routed ECO stage splits any net of its tree that extraction puts over
# the load limit (eco.tcl).
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Legalization and timing repair
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spares keep their legal places from here on, so that a later change finds
# them where the base layers put them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "place_detail: $fixed spare cells fixed"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew input_pin}

# Worst setup slack by unit, taken from the first part of each endpoint's
# name, with the worst path of every failing unit.
set endpoints [concat \
    [all_registers -edge_triggered -data_pins] \
    [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name != A_CLK"] \
    [all_outputs]]
set units [dict create]
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "ports and top"}]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack $pin 0]
    }
    lassign [dict get $units $unit] worst worst_pin failing
    if {$slack < 0} {
        incr failing
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
    dict set units $unit [list $worst $worst_pin $failing]
}
puts "\nWorst setup slack by unit"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst pin failing
    puts [format "  %-28s %8.3f ns  %5d failing  %s" $unit $worst $failing [get_full_name $pin]]
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst pin failing
    if {$worst < 0} {
        puts "\nWorst path of $unit"
        report_checks -path_delay max -to $pin -digits 3 -fields {fanout cap slew}
    }
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
write_verilog $::env(CHECKPOINT_OUT).v
