# ==============================================================================
# trees.tcl : reset tree nets and SRAM clock lead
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
