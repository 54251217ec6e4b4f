# ==============================================================================
# report_clocks.tcl : clock insertion, skew and SRAM clock lead
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "report_clocks: one corner a session, not '$corner'"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# The arrival of a sink is taken midway between its early and late arrival,
# which takes the derates out again, as for the port budgets.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "report_clocks: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc sink_arrivals {clock memories} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_memory] != $memories} continue
        dict set found [get_full_name $pin] [arrival $pin]
    }
    return $found
}

set trees [list \
    "clk registers" [sink_arrivals clk 0] \
    "clk SRAM pins" [sink_arrivals clk 1] \
    "hclk registers" [sink_arrivals hclk 0]]

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
set misses 0
set means {}
puts [format "\nclock report, %s corner, arrivals in ns" $corner]
puts [format "%-16s %6s %8s %8s %8s %8s" tree sinks min mean max skew]
foreach {tree arrivals} $trees {
    if {[dict size $arrivals] == 0} {
        puts [format "%-16s %6d  FAIL: no sinks" $tree 0]
        incr misses
        continue
    }
    set values [dict values $arrivals]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $tree $mean
    puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $tree [llength $values] $low $mean $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# Each SRAM clock pin must lead the mean register arrival by about 1.0 ns at
# the slow corner, held here to 0.7 to 1.3 ns, and by at least 0.35 ns at the
# fast corner, where the macros' input hold is checked. Every delay is shorter
# at the fast corner, so a fast lead above the slow band means a broken tree,
# such as an unbuffered clock net.
set lead_bands {
    slow {0.70 1.30}
    fast {0.35 1.30}
}
set memory_count 13

if {![dict exists $lead_bands $corner]} {
    error "report_clocks: no lead band for the $corner corner"
}
lassign [dict get $lead_bands $corner] lead_low lead_high
set memories [dict get $trees "clk SRAM pins"]
if {[dict size $memories] != $memory_count} {
    puts "FAIL: [dict size $memories] SRAM clock pins found, $memory_count expected"
    incr misses
}

puts [format "\nSRAM clock lead in ns, held to %.2f to %.2f" $lead_low $lead_high]
if {[dict exists $means "clk registers"]} {
    set register_mean [dict get $means "clk registers"]
    foreach pin [lsort [dict keys $memories]] {
        set lead [expr {$register_mean - [dict get $memories $pin]}]
        if {$lead >= $lead_low && $lead <= $lead_high} {
            set verdict pass
        } else {
            set verdict FAIL
            incr misses
        }
        puts [format "%-28s %8.3f  %s" $pin $lead $verdict]
    }
}

if {$misses > 0} {
    puts "report_clocks: $corner corner FAIL, $misses misses"
    exit 1
}
puts "report_clocks: $corner corner PASS"
