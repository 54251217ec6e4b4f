# ==============================================================================
# eco.tcl : timing, slew and load repair on the routed design
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trees.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------
# Each round repairs setup, hold, slew and load on extracted wires, routes
# the touched nets again and extracts anew; a round that ends worse is taken
# back. Sign-off extracts the slow corner with the maximum RC, about a tenth
# above the nominal rules used here, so load and slew keep a margin.

# The rst_n tree is held, since buffers for load on it cost more recovery
# slack than the round gains, and the whole round is then taken back.
set reset_nets [reset_tree]
set_dont_touch $reset_nets
hook_routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin \
    [list -ext_model_file $rules] \
    [list -cap_margin $load_margin -slew_margin $slew_margin] \
    [list -or_seed $route_seed]

unset_dont_touch $reset_nets

# ------------------------------------------------------------------------------
# Tree nets over the load limit
# ------------------------------------------------------------------------------
# The repairs leave the nets of the clock and reset trees alone. A tree net
# whose extracted load is over the limit less the margin has its loads cut
# in two halves along their wider spread, and each half gets a buffer halfway
# between the driver and the half's centre, so both halves keep about the
# same delay. The scan enable's tree below its port net is split in the same
# way where the repairs leave a net of it over that load: the scan enable
# switches in test mode, where the shift constraints time it, though the
# functional constraints that the flow reads hold it at 0.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set limit [expr {$load_limit * (100.0 - $load_margin) / 100.0}]

proc pin_place {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_nets_over {limit} {
    set nets {}
    set names {}
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver [get_full_name [get_cells -of_objects $drivers]]
        if {![regexp {^(clkbuf_|sram_clock_tap_|tree_split_)} $driver]} continue
        if {[get_property $net capacitance] > $limit} {
            lappend nets $net
            dict set names [get_full_name $net] 1
        }
    }
    foreach net [scan_enable_tree] {
        if {[dict exists $names [get_full_name $net]]} continue
        if {[get_property $net capacitance] > $limit} {
            lappend nets $net
            dict set names [get_full_name $net] 1
        }
    }
    return $nets
}

set index 0
for {set pass 1} {$pass <= $eco_split_passes} {incr pass} {
    extract_parasitics -ext_model_file $rules -for_timing
    set split_nets [tree_nets_over $limit]
    puts "eco: pass $pass, [llength $split_nets] tree nets over [format %.3f $limit] pF"
    if {[llength $split_nets] == 0} break

    global_route -start_incremental
    foreach net $split_nets {
        lassign [pin_place [get_pins -of_objects $net -filter "direction == output"]] driver_x driver_y
        set places [lmap pin [get_pins -of_objects $net -filter "direction == input"] { list $pin {*}[pin_place $pin] }]
        set xs [lmap entry $places { lindex $entry 1 }]
        set ys [lmap entry $places { lindex $entry 2 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set sorted [lsort -integer -index $axis $places]
        set half [expr {max(1, [llength $sorted] / 2)}]
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            if {[llength $group] == 0} continue
            set x [expr {$driver_x / 2.0}]
            set y [expr {$driver_y / 2.0}]
            foreach entry $group {
                set x [expr {$x + [lindex $entry 1] / 2.0 / [llength $group]}]
                set y [expr {$y + [lindex $entry 2] / 2.0 / [llength $group]}]
            }
            insert_buffer -buffer_cell $split_buffer -load_pins [lmap entry $group { lindex $entry 0 }] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name tree_split_$index -net_name tree_split_$index
            incr index
        }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -or_seed $route_seed
}
puts "eco: $index buffers split tree nets"

# ------------------------------------------------------------------------------
# SRAM clock lead on extracted wires
# ------------------------------------------------------------------------------
# The taps were chosen on placement estimates, and the routed registers'
# clocks come later than those by a different amount in each region. An SRAM
# whose lead misses the routed target by more than the tolerance has the
# first cell of its tap chain moved to the tree net of the same phase whose
# arrival makes up the difference best. The chain's own delay is taken as
# measured, and only nets with room for the new wire under the load limit
# are taken.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
for {set round 1} {$round <= $tap_rounds} {incr round} {
    extract_parasitics -ext_model_file $rules -for_timing
    set target [expr {[register_latency max] - $routed_clock_lead}]
    set candidates [tree_taps $clock_net]
    set retuned 0
    global_route -start_incremental
    foreach first [[ord::get_db_block] getInsts] {
        if {![regexp {^sram_clock_tap_(\d+)_1$} [$first getName] - index]} continue
        set sram_pin [lindex [lmap iterm [[[ord::get_db_block] findNet "sram_clock_${index}_out"] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set sram_name [[$sram_pin getInst] getName]
        set sram_arrival [get_property [get_pins $sram_name/A_CLK] arrival_max_rise]
        set miss [expr {$sram_arrival - $target}]
        if {abs($miss) <= $macro_tap_tolerance} continue

        # The chain's delay is measured from its present tree net, and a
        # longer or shorter first wire changes it by the tap delay per um.
        set old_net [[$first findITerm A] getNet]
        set phase [tree_phase $old_net]
        lassign [pin_center [$first findITerm A]] cell_x cell_y
        set old_tap ""
        foreach tap $candidates {
            if {[lindex $tap 0] eq $old_net} {
                set old_tap $tap
            }
        }
        if {$old_tap eq ""} continue
        lassign $old_tap - - old_arrival old_x old_y
        set old_distance [expr {(abs($old_x - $cell_x) + abs($old_y - $cell_y)) / double($dbu)}]
        set chain [expr {$sram_arrival - $old_arrival - $old_distance * $macro_tap_delay_per_um}]

        set best ""
        set best_miss [expr {abs($miss)}]
        foreach tap $candidates {
            lassign $tap net tap_phase arrival tap_x tap_y
            if {$tap_phase != $phase || $net eq $old_net} continue
            set distance [expr {(abs($tap_x - $cell_x) + abs($tap_y - $cell_y)) / double($dbu)}]
            set load [expr {[get_property [get_nets [$net getName]] capacitance] + $distance * $tap_wire_capacitance + $tap_pin_capacitance}]
            if {$load > $limit} continue
            set new_miss [expr {abs($arrival + $chain + $distance * $macro_tap_delay_per_um - $target)}]
            if {$new_miss < $best_miss - $macro_tap_tolerance / 2} {
                set best_miss $new_miss
                set best $net
            }
        }
        if {$best eq ""} continue

        foreach net [list $old_net $best] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        [$first findITerm A] disconnect
        [$first findITerm A] connect $best
        puts [format "eco: round %d, %s SRAM clock %.3f ns against %.3f, tap moved from %s to %s" \
            $round $sram_name $sram_arrival $target [$old_net getName] [$best getName]]
        incr retuned
    }
    global_route -end_incremental
    puts "eco: round $round, $retuned SRAM taps moved"
    if {$retuned == 0} break
    detailed_route -or_seed $route_seed
}

# The routed rounds start load repair only on nets over the limit itself, so
# the nets within the margin of it are repaired here on extracted wires.
extract_parasitics -ext_model_file $rules -for_timing
set reset_nets [reset_tree]
set_dont_touch $reset_nets
global_route -start_incremental
repair_design -cap_margin $load_margin -slew_margin $slew_margin
detailed_placement
global_connect
global_route -end_incremental
detailed_route -or_seed $route_seed

# The split buffers shift parts of the trees by a buffer delay, so setup,
# hold, slew and load get one more routed round.
hook_routed_repair 1 $eco_setup_margin $eco_hold_margin \
    [list -ext_model_file $rules] \
    [list -cap_margin $load_margin -slew_margin $slew_margin] \
    [list -or_seed $route_seed]
unset_dont_touch $reset_nets

# ------------------------------------------------------------------------------
# Route check
# ------------------------------------------------------------------------------
set markers [hook_route_finish]
puts "eco: $markers router markers left"
check_antennas
hook_wiring_check

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
puts "eco: after"
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
