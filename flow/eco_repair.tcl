# ==============================================================================
# eco_repair.tcl : routed repair of what the delta broke
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
report_corner_slack "eco_repair: before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------
# Only the nets that the delta touched or the router moved may take
# buffers or new drivers, and none of them that feeds a clock, reset or
# scan enable pin, since those trees are frozen. Every other net is held
# for the repairs. The base cells are locked, so the buffers go into free
# sites and nothing of the base moves. Load and slew keep the margins of
# the base's repair.
set block [ord::get_db_block]
set delta_nets [dict create]
foreach name [split [string trim [read [open $::env(DELTA_NETS)]]] "\n"] {
    dict set delta_nets $name 1
}
foreach net [rerouted_nets [lindex [read_layout_record $::env(BASE_RECORD)] 1]] {
    dict set delta_nets [$net getName] 1
}

# The nets of release 1.2's change in metal are open too: that change could
# add no buffer to its long wires, and its spares move beside their loads in
# this revision (flow/eco_delta.tcl).
if {[info exists ::env(BASE_CHANGE_NETS)]} {
    foreach name [split [string trim [read [open $::env(BASE_CHANGE_NETS)]]] "\n"] {
        dict set delta_nets $name 1
    }
}
set held {}
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
            set tree 1
            break
        }
    }
    if {$tree || ![dict exists $delta_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    } else {
        incr open
    }
}
puts "eco_repair: $open nets open to repair"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Slew, load and fanout first, on extracted wires
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental
repair_design -cap_margin $load_margin -slew_margin $slew_margin
detailed_placement
global_connect
global_route -end_incremental
detailed_route -or_seed $route_seed

# Setup and hold are repaired only where they now fail, with no margin,
# since the routed repair's margins would pad paths of the delta that
# already meet timing.
extract_parasitics -ext_model_file $rules -for_timing
set setup_fails [expr {[llength [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0]] > 0}]
set hold_fails  [expr {[llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]] > 0}]
puts "eco_repair: setup [expr {$setup_fails ? "fails" : "met"}], hold [expr {$hold_fails ? "fails" : "met"}] after the load repair"
if {$setup_fails || $hold_fails} {
    global_route -start_incremental
    if {$setup_fails} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_fails} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -or_seed $route_seed
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $held {
    $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Route check
# ------------------------------------------------------------------------------
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -or_seed $route_seed
    check_antennas
}
set markers [hook_route_finish]
puts "eco_repair: $markers router markers left"
hook_wiring_check

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
report_corner_slack "eco_repair: after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_changes "eco_repair: against the base" $::env(BASE_RECORD)

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
