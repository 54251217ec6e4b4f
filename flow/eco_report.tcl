# ==============================================================================
# eco_report.tcl : slack by corner and changes against the base
# ==============================================================================

# Worst and total negative slack of each corner, setup and hold, on wires
# extracted with the nominal rules
proc report_corner_slack {label} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            set worst 1e30
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set total 0.0
            foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
            }
            puts [format "%s: %-6s %s worst slack %7.3f ns, total negative slack %8.3f ns" \
                $label $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst $total]
        }
    }
}

# Instances with their masters and places, and the wire of every routed net,
# one a line
proc write_layout_record {path} {
    set out [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $out [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            puts $out [list net [$net getName] [$wire getLength] [$wire length] [$wire count]]
        }
    }
    close $out
}

proc read_layout_record {path} {
    set cells [dict create]
    set wires [dict create]
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "inst"} {
            dict set cells [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set wires [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $in
    list $cells $wires
}

# Nets whose wire differs from the record of the base
proc rerouted_nets {wires} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        set now [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire length] [$wire count]]}]
        set before [expr {[dict exists $wires [$net getName]] ? [dict get $wires [$net getName]] : {}}]
        if {$now ne $before} {
            lappend nets $net
        }
    }
    return $nets
}

# Cells added, removed, moved and resized, and nets routed anew, against a
# record of the base; fillers are counted apart
proc report_changes {label path} {
    lassign [read_layout_record $path] cells wires

    set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0 rerouted 0]
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set filler [string match sg13g2_fill* $master]
        dict set seen $name 1
        if {![dict exists $cells $name]} {
            dict incr counts [expr {$filler ? "fill_added" : "added"}]
            continue
        }
        lassign [dict get $cells $name] old_master x y
        if {$old_master ne $master} {
            dict incr counts resized
        }
        if {[list $x $y] ne [$inst getLocation]} {
            dict incr counts moved
        }
    }
    dict for {name entry} $cells {
        if {![dict exists $seen $name]} {
            dict incr counts [expr {[string match sg13g2_fill* [lindex $entry 0]] ? "fill_removed" : "removed"}]
        }
    }
    dict set counts rerouted [llength [rerouted_nets $wires]]
    puts [format "%s: %d cells added, %d removed, %d moved, %d resized, %d nets routed anew; fillers %d added, %d removed" \
        $label {*}[lmap key {added removed moved resized rerouted fill_added fill_removed} { dict get $counts $key }]]
}
