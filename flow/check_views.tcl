# ==============================================================================
# check_views.tcl : presence and agreement of the hand-off views
# ==============================================================================

set folder $::env(VIEWS_DIR)
set top    $::env(TOP)

set misses 0
proc miss {text} {
    puts "FAIL: $text"
    incr ::misses
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------
set missing 0
foreach name $::env(VIEWS) {
    set path [file join $folder $name]
    if {![file exists $path]} {
        miss "$name is missing"
        incr missing
    } elseif {[file size $path] == 0} {
        miss "$name is empty"
        incr missing
    }
}
puts "views: [expr {[llength $::env(VIEWS)] - $missing}] of [llength $::env(VIEWS)] present and not empty"
if {$missing > 0} {
    puts "check_views: FAIL, $misses misses"
    exit 1
}

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------
# Returns {templates arcs voltage}. Templates map a name to its variables and
# indices. Arcs map {pin related type side edge} to {template index_1 index_2
# values}, where side is early for the group with an sdf_cond and late for
# the other.
proc read_liberty {path} {
    set templates {}
    set arcs {}
    set voltage ""
    set template ""
    set pin ""
    set depth 0
    set table ""
    set collecting 0
    foreach line [split [read_file $path] "\n"] {
        set line [string trim $line]
        if {$collecting} {
            append numbers $line
            if {[string match "*);" $line]} {
                set collecting 0
                set row_text [regexp -all -inline {"[^"]*"} $numbers]
                dict set entry values [lmap row $row_text { split [string trim $row \"] , }]
            }
            continue
        }
        if {[regexp {^nom_voltage\s*:\s*([\d.]+)} $line -> voltage]} continue
        if {[regexp {^lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
            dict set templates $template {}
            continue
        }
        if {$template ne ""} {
            if {[regexp {^(variable_\d)\s*:\s*(\w+)} $line -> key value] ||
                [regexp {^(index_\d)\s*\(\s*"([^"]*)"} $line -> key value]} {
                dict set templates $template $key [split $value ,]
            } elseif {$line eq "\}"} {
                set template ""
            }
            continue
        }
        if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^timing\s*\(\s*\)\s*\{} $line]} {
            set depth 1
            set related ""
            set type ""
            set side late
            continue
        }
        if {$depth == 0} continue
        if {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> related]} continue
        if {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} continue
        if {[regexp {^sdf_cond\s*:} $line]} {
            set side early
            continue
        }
        if {[regexp {^(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)} $line -> table name]} {
            set entry [dict create template $name]
        }
        if {$table ne "" && [regexp {^(index_\d)\s*\(\s*"([^"]*)"} $line -> key value]} {
            dict set entry $key [split $value ,]
        } elseif {$table ne "" && [regexp {^values\s*\((.*)$} $line -> numbers]} {
            if {[string match "*);" $line]} {
                dict set entry values [lmap row [regexp -all -inline {"[^"]*"} $numbers] { split [string trim $row \"] , }]
            } else {
                set collecting 1
            }
        }
        if {[string match "*\{" $line]} {
            incr depth
        } elseif {$line eq "\}"} {
            incr depth -1
            if {$depth == 1 && $table ne ""} {
                dict set arcs [list $pin $related $type $side $table] $entry
                set table ""
            }
        }
    }
    return [list $templates $arcs $voltage]
}

# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------
# Linear interpolation along each index, held inside the table's range
proc bracket {index value} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return {0 0 0.0}
    }
    for {set upper 1} {$upper < $last && [lindex $index $upper] < $value} {incr upper} {}
    set lower [expr {$upper - 1}]
    set low [lindex $index $lower]
    set high [lindex $index $upper]
    set share [expr {($value - $low) / ($high - $low)}]
    set share [expr {min(1.0, max(0.0, $share))}]
    return [list $lower $upper $share]
}

proc table_value {templates entry transition load} {
    set template [dict get $templates [dict get $entry template]]
    set axes {}
    foreach key {1 2} {
        if {![dict exists $template variable_$key]} continue
        set index [expr {[dict exists $entry index_$key] ? [dict get $entry index_$key] : [dict get $template index_$key]}]
        set point [expr {[dict get $template variable_$key] eq "total_output_net_capacitance" ? $load : $transition}]
        lappend axes [bracket $index $point]
    }
    if {[llength $axes] == 1} {
        set axes [list {0 0 0.0} [lindex $axes 0]]
    }
    set values [dict get $entry values]
    lassign [lindex $axes 0] row_low row_high row_share
    lassign [lindex $axes 1] column_low column_high column_share
    set result 0.0
    foreach row [list $row_low $row_high] row_weight [list [expr {1 - $row_share}] $row_share] {
        foreach column [list $column_low $column_high] column_weight [list [expr {1 - $column_share}] $column_share] {
            set value [lindex $values $row $column]
            set result [expr {$result + $row_weight * $column_weight * $value}]
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# Every clock-to-output arc is read at a clock slew of 0.1 ns and an output
# load of 20 fF, the load that the block was closed with. The slow corner
# must give the longest delay and the fast corner the shortest.
set corner_voltages {slow 1.08 typ 1.2 fast 1.32}
set clock_slew 0.1
set output_load 0.020

foreach {corner voltage} $corner_voltages {
    set model($corner) [read_liberty [file join $folder ${top}_$corner.lib]]
    set written [lindex $model($corner) 2]
    if {$written eq "" || abs($written - $voltage) > 0.001} {
        miss "${top}_$corner.lib has nominal voltage '$written', $voltage expected"
    }
}

set compared 0
set outputs {}
set misses_before $misses
lassign $model(slow) slow_templates slow_arcs
dict for {key slow_entry} $slow_arcs {
    lassign $key pin related type side table
    if {$type ni {rising_edge falling_edge}} continue
    dict set outputs $pin 1
    set delays [list [table_value $slow_templates $slow_entry $clock_slew $output_load]]
    foreach corner {typ fast} {
        lassign $model($corner) templates arcs
        if {![dict exists $arcs $key]} {
            miss "${top}_$corner.lib lacks the $side $table arc $related to $pin"
            continue
        }
        lappend delays [table_value $templates [dict get $arcs $key] $clock_slew $output_load]
    }
    if {[llength $delays] != 3} continue
    lassign $delays slow typ fast
    if {!($fast < $slow)} {
        miss [format "%s %s %s: fast %.3f ns is not below slow %.3f ns" $pin $side $table $fast $slow]
    } elseif {!($fast < $typ && $typ < $slow)} {
        miss [format "%s %s %s: typical %.3f ns is not between fast %.3f and slow %.3f ns" $pin $side $table $typ $fast $slow]
    }
    incr compared
    if {![info exists widest] || $slow - $fast > [lindex $widest 0]} {
        set widest [list [expr {$slow - $fast}] $pin $slow $typ $fast]
    }
}
if {$compared == 0} {
    miss "no clock-to-output arc in ${top}_slow.lib"
} elseif {$misses == $misses_before} {
    lassign $widest spread pin slow typ fast
    puts [format "liberty: %d clock-to-output arcs on %d outputs, slow > typ > fast; widest spread %s %.3f / %.3f / %.3f ns" \
        $compared [dict size $outputs] $pin $slow $typ $fast]
}

# ------------------------------------------------------------------------------
# Abstract pins against netlist ports
# ------------------------------------------------------------------------------
proc netlist_ports {path} {
    set channel [open $path]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> high low name]} continue
        if {$high eq ""} {
            lappend ports $name
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
    close $channel
    return [lsort $ports]
}

proc only_in {names others} {
    set found {}
    foreach name $names {
        if {$name ni $others} {
            lappend found $name
        }
    }
    return $found
}

set lef_pins {}
set lef_supplies {}
set pin ""
foreach line [split [read_file [file join $folder $top.lef]] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        lappend lef_pins $pin
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        lappend lef_supplies $pin
    }
}
set lef_pins [lsort $lef_pins]
set lef_signals [only_in $lef_pins $lef_supplies]

foreach {netlist pins} [list $top.v $lef_signals $top.pg.v $lef_pins] {
    set ports [netlist_ports [file join $folder $netlist]]
    set only_lef [only_in $pins $ports]
    set only_netlist [only_in $ports $pins]
    if {[llength $ports] == 0} {
        miss "no ports read from $netlist"
    } elseif {[llength $only_lef] > 0 || [llength $only_netlist] > 0} {
        miss "$top.lef and $netlist differ: only in the LEF {[lrange $only_lef 0 9]}, only in the netlist {[lrange $only_netlist 0 9]}"
    } else {
        puts "lef: [llength $pins] pins equal the ports of $netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitic corners
# ------------------------------------------------------------------------------
# Each corner's SPEF holds the nominal capacitances times its factor, read
# as the sum of the net totals.
proc spef_total {path} {
    set channel [open $path]
    set unit ""
    set total 0.0
    while {[gets $channel line] >= 0} {
        regexp {^\*C_UNIT\s+(.+)$} $line -> unit
        if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap]} {
            set total [expr {$total + $cap}]
        }
    }
    close $channel
    list [string trim $unit] $total
}

set misses_before $misses
set nominal [lindex [spef_total [file join $folder ${top}_nom.spef]] 1]
set totals {}
foreach {corner scale} $::env(RC_SCALES) {
    lassign [spef_total [file join $folder ${top}_$corner.spef]] unit total
    lappend totals [format "%s %.1f pF" $corner $total]
    if {$unit ne "1 PF"} {
        miss "${top}_$corner.spef has capacitance unit '$unit', 1 PF expected"
    } elseif {$nominal <= 0.0 || abs($total / $nominal - $scale) > 1e-3} {
        miss [format "%s_%s.spef holds %.4f of the nominal capacitance, %s expected" $top $corner [expr {$nominal > 0 ? $total / $nominal : 0}] $scale]
    }
}
if {$misses == $misses_before} {
    puts "spef: net capacitance totals [join $totals {, }]"
}

if {$misses > 0} {
    puts "check_views: FAIL, $misses misses"
    exit 1
}
puts "check_views: PASS"
