# ==============================================================================
# trees.tcl : reset and scan enable tree nets and SRAM clock lead
# ==============================================================================

# Nets of the rst_n tree, through every buffer and inverter below the port
proc reset_tree {} {
    set nets {}
    set queue [list [get_nets -of_objects [get_ports rst_n]]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

# Nets of the scan_en tree below the port's own net, through every buffer
# and inverter
proc scan_enable_tree {} {
    set nets {}
    set queue {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

# Late arrivals are those of the slow corner, early ones those of the fast.
proc report_sram_clocks {} {
    set registers [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"]
    set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory"] -filter "name == A_CLK"]
    foreach edge {max min} corner {slow fast} {
        set total 0.0
        set count 0
        foreach pin $registers {
            if {[get_property [get_property $pin instance] is_memory]} continue
            set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
            incr count
        }
        set latency [expr {$total / $count}]
        set leads [lmap pin $macro_clocks { expr {$latency - [get_property $pin arrival_${edge}_rise]} }]
        puts [format "SRAM clock lead at the %s corner %.3f to %.3f ns (mean register %.3f ns)" \
            $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $latency]
    }
}

# Centre of an instance pin in database units
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean clock arrival of the registers
proc register_latency {edge} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
        if {[get_property [get_property $pin instance] is_memory]} continue
        set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Phase of a tree net: 0 in phase with clk, 1 inverted, -1 behind a clock gate
proc tree_phase {net} {
    set phase 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set phase [expr {1 - $phase}]
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return -1
        }
    }
    return $phase
}

# Nets of the ungated clock tree that an SRAM tap may hang on, each with its
# phase, the late arrival of its driver and the driver's place. Leaf nets are
# left out, so no register cluster gets an extra load.
proc tree_taps {clock_net} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
        if {[string match "sram_clock_*" [$net getName]]} continue
        set phase [tree_phase $net]
        if {$phase < 0} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^sg13g2_(inv|buf)_} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin [expr {$phase ? "arrival_max_fall" : "arrival_max_rise"}]]
            lappend taps [list $net $phase $arrival {*}[pin_center $iterm]]
        }
    }
    return $taps
}

# Free clock loads near each spare group. A leaf is a net that drives the
# clock pin of a register, an SRAM or a clock gate; its room is the kit's fanout limit
# less its loads. Leaves count for the group whose centre is nearest to
# their driver, and those within leaf_radius um of it are summed apart.
proc report_leaf_room {fanout_limit leaf_radius} {
    global spare_groups
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set centres [dict create]
    foreach {group kind pattern column clock} $spare_groups {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match "spare_${group}_*" [$inst getName]]} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} {
            error "report_leaf_room: group $group has no cells"
        }
        dict set centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set room $group [list 0 0 0 0 ""]
    }
    set total_leaves 0
    set total_free 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads 0
        set leaf 0
        set spare_sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set leaf 1
            }
            if {[string match spare_* [[$iterm getInst] getName]]} {
                lappend spare_sinks [$iterm getInst]
            }
        }
        if {!$leaf || $driver eq ""} continue
        lassign [pin_center $driver] x y
        set nearest ""
        set distance 0
        dict for {group centre} $centres {
            set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu}]
            if {$nearest eq "" || $d < $distance} {
                set nearest $group
                set distance $d
            }
        }
        set free [expr {max(0, $fanout_limit - $loads)}]
        lassign [dict get $room $nearest] leaves room_free near_leaves near_free spare_leaves
        incr leaves
        incr room_free $free
        if {$distance <= $leaf_radius} {
            incr near_leaves
            incr near_free $free
        }
        foreach inst $spare_sinks {
            lassign [$inst getLocation] sx sy
            lappend spare_leaves [format %.0f [expr {hypot($x - $sx, $y - $sy) / $dbu}]]
        }
        dict set room $nearest [list $leaves $room_free $near_leaves $near_free $spare_leaves]
        incr total_leaves
        incr total_free $free
    }
    puts [format "%-12s %7s %6s %12s %10s  %s" group leaves free "near leaves" "near free" "spare flop to leaf driver (um)"]
    dict for {group entry} $room {
        lassign $entry leaves room_free near_leaves near_free spare_leaves
        puts [format "%-12s %7d %6d %12d %10d  %s" $group $leaves $room_free $near_leaves $near_free [lsort -integer $spare_leaves]]
    }
    puts "leaf room: $total_leaves leaves, $total_free free loads at a fanout limit of $fanout_limit"
}
