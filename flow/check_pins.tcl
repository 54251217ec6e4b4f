# ==============================================================================
# check_pins.tcl : pin edges and pin order of the final DEF
# ==============================================================================

set def_file   $::env(PINS_DEF)
set out_dir    $::env(PINS_OUT)
set reference  $::env(PINS_REFERENCE)

# ------------------------------------------------------------------------------
# Pins of the DEF
# ------------------------------------------------------------------------------
# Only the die area and the PINS section are read. The supply pins are the
# TopMetal1 stripes over the core, so they stand on no edge and are skipped.
set channel [open $def_file]
set die {}
set units {}
set pins {}
set in_pins 0
set pin ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$in_pins} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^PINS \d+} $line]} {
            set in_pins 1
        }
        continue
    }
    if {$line eq "END PINS"} break
    if {[regexp {^- (\S+) } $line -> name]} {
        set pin $name
        dict set pins $pin {special 0}
    }
    if {$pin eq ""} continue
    if {[regexp {\+ SPECIAL|USE POWER|USE GROUND} $line]} {
        dict set pins $pin special 1
    }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d] &&
        ![dict exists $pins $pin layer]} {
        dict set pins $pin layer $layer
        dict set pins $pin shape [list $a $b $c $d]
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set pins $pin place [list $x $y $orient]
    }
}
close $channel

if {$units eq "" || [llength $die] != 4 || !$in_pins} {
    puts "check_pins: FAIL, no units, die area or PINS section in $def_file"
    exit 1
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------
set edge_ports {
    west  {clk rst_n smp_*}
    east  {rec_*}
    north {h*}
    south {scan_* test_mode}
}

proc planned_edge {name} {
    foreach {edge patterns} $::edge_ports {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

set misses 0
proc miss {text} {
    puts "FAIL: $text"
    incr ::misses
}

lassign $die die_x0 die_y0 die_x1 die_y1
set order {west {} east {} north {} south {}}
set signal_count 0
dict for {name pin} $pins {
    if {[dict get $pin special]} continue
    incr signal_count
    if {![dict exists $pin layer] || ![dict exists $pin place]} {
        miss "$name has no placed shape"
        continue
    }
    lassign [dict get $pin place] x y orient
    if {$orient ne "N"} {
        miss "$name is placed in $orient, only N is read"
        continue
    }
    lassign [dict get $pin shape] a b c d
    set touched {}
    if {$x + $a <= $die_x0} { lappend touched west }
    if {$x + $c >= $die_x1} { lappend touched east }
    if {$y + $b <= $die_y0} { lappend touched south }
    if {$y + $d >= $die_y1} { lappend touched north }
    if {[llength $touched] != 1} {
        miss "$name touches the edges {$touched}, not exactly one"
        continue
    }
    set edge [lindex $touched 0]
    set planned [planned_edge $name]
    if {$planned eq ""} {
        miss "$name belongs to no port group"
    } elseif {$planned ne $edge} {
        miss "$name is on the $edge edge, planned on the $planned edge"
    }
    set position [expr {$edge in {west east} ? $y : $x}]
    dict lappend order $edge [list $name [expr {double($position) / $units}] [dict get $pin layer]]
}
if {$signal_count == 0} {
    miss "no signal pins in $def_file"
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# West and east pins are listed from south to north, north and south pins
# from west to east.
file mkdir $out_dir
foreach {edge direction axis} {
    west  "south to north" y
    east  "south to north" y
    north "west to east"   x
    south "west to east"   x
} {
    set text "# $edge edge pins, $direction: port, $axis (um), layer. Written by make check-pins from the final DEF.\n"
    foreach entry [lsort -real -index 1 [lsort -dictionary -index 0 [dict get $order $edge]]] {
        lassign $entry name position layer
        append text [format "%-16s %10.3f  %s\n" $name $position $layer]
    }
    set channel [open [file join $out_dir $edge.txt] w]
    puts -nonewline $channel $text
    close $channel

    set committed [file join $reference $edge.txt]
    if {![file exists $committed]} {
        miss "$committed is missing"
        continue
    }
    set channel [open $committed]
    set expected [read $channel]
    close $channel
    if {$expected eq $text} {
        puts [format "%-6s %3d pins, same as %s" $edge [llength [dict get $order $edge]] $committed]
        continue
    }
    set written [split $text "\n"]
    set kept    [split $expected "\n"]
    set shown 0
    for {set line 0} {$line < max([llength $written], [llength $kept]) && $shown < 5} {incr line} {
        if {[lindex $written $line] ne [lindex $kept $line]} {
            puts "  line [expr {$line + 1}]: committed '[lindex $kept $line]', layout '[lindex $written $line]'"
            incr shown
        }
    }
    miss "$edge pin order differs from $committed"
}

if {$misses > 0} {
    puts "check_pins: FAIL, $misses misses"
    exit 1
}
puts "check_pins: PASS, $signal_count signal pins"
