# ==============================================================================
# report_scan_enable.tcl : timed paths from the scan enable, in one mode
# ==============================================================================
# The scan enable reaches the SE pin of every scan flip-flop, the test enable
# of every clock gate (through scan_en & test_mode) and the enable of every
# SRAM (through en & ~scan_en). This report walks that fan-out in the
# database from the scan_en port through buffers, inverters and gates to the
# first sequential or macro pin, and then asks the timer for the setup and
# the hold path from the port to each such pin, in the mode whose
# constraints SDC_FILE names, at the one corner of the session. It fails
# when a pin of the fan-out has no timed setup or hold path from the port,
# which is the case while the constraints hold scan_en constant. Slack is
# printed for each group of pins; sign-off judges it.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "report_scan_enable: one corner a session, not '$corner'"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SCAN_ENABLE_SPEF)

# ------------------------------------------------------------------------------
# Fan-out of the port in the database
# ------------------------------------------------------------------------------
# A pin ends the walk when its cell is a macro or a sequential cell (a
# flip-flop, a latch or a clock gate); any other cell passes the walk on to
# the nets of its outputs.
proc sequential_master {master} {
    if {[$master isBlock]} {
        return 1
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 0} {
        error "report_scan_enable: no Liberty cell for [$master getName]"
    }
    foreach pin [get_lib_pins -quiet -of_objects [lindex $cell 0]] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

proc group_of {master pin} {
    if {[$master isBlock]} {
        return "SRAM enable"
    }
    set name [$master getName]
    if {[string match "*lgcp*" $name]} {
        return "clock gate enable"
    }
    if {$pin eq "SCE"} {
        return "scan flip-flop SE"
    }
    return "other ($name/$pin)"
}

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
if {$port eq "NULL"} {
    error "report_scan_enable: no port scan_en"
}

set endpoints {}
set seen_nets {}
set queue [list [$port getNet]]
set sequential {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $sequential $master_name]} {
            dict set sequential $master_name [sequential_master $master]
        }
        if {[dict get $sequential $master_name]} {
            # Database names escape brackets; the timer's names do not.
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            dict lappend endpoints [group_of $master [[$iterm getMTerm] getName]] $pin_name
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Timed paths from the port
# ------------------------------------------------------------------------------
proc worst_paths {delay} {
    set found {}
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set pin   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
            dict set found $pin $slack
        }
    }
    return $found
}

set setup [worst_paths max]
set hold  [worst_paths min]

puts [format "\nscan enable report, %s mode, %s corner, slack in ns" \
    [file rootname [file tail $::env(SDC_FILE)]] $corner]
puts [format "%-20s %6s %7s %7s %9s %9s" group pins setup hold "setup" "hold"]
puts [format "%-20s %6s %7s %7s %9s %9s" "" "" timed timed worst worst]
set misses 0
set total 0
foreach group [lsort [dict keys $endpoints]] {
    set pins [dict get $endpoints $group]
    incr total [llength $pins]
    set setup_count 0
    set hold_count 0
    set setup_worst ""
    set hold_worst ""
    set untimed {}
    foreach pin $pins {
        set timed 1
        if {[dict exists $setup $pin]} {
            incr setup_count
            set slack [dict get $setup $pin]
            if {$setup_worst eq "" || $slack < $setup_worst} { set setup_worst $slack }
        } else {
            set timed 0
        }
        if {[dict exists $hold $pin]} {
            incr hold_count
            set slack [dict get $hold $pin]
            if {$hold_worst eq "" || $slack < $hold_worst} { set hold_worst $slack }
        } else {
            set timed 0
        }
        if {!$timed} {
            lappend untimed $pin
        }
    }
    foreach name {setup_worst hold_worst} {
        if {[set $name] eq ""} {
            set $name "none"
        } else {
            set $name [format "%.3f" [set $name]]
        }
    }
    puts [format "%-20s %6d %7d %7d %9s %9s" $group [llength $pins] $setup_count $hold_count $setup_worst $hold_worst]
    if {[llength $untimed] > 0} {
        incr misses [llength $untimed]
        puts "  untimed: [llength $untimed], first [lrange $untimed 0 2]"
    }
}

if {$total == 0} {
    puts "FAIL: the port scan_en reaches no sequential or macro pin"
    incr misses
}

puts "\nreport_checks -from scan_en, setup:"
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3
puts "report_checks -from scan_en, hold:"
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3

if {$misses > 0} {
    puts "report_scan_enable: $corner corner FAIL, $misses pins without a timed path from scan_en"
    exit 1
}
puts "report_scan_enable: $corner corner PASS, $total pins timed from scan_en"
