# ==============================================================================
# spares.tcl : spare cell groups beside each unit
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Anchors
# ------------------------------------------------------------------------------
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc matching_insts {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }
}

# x extent of a set of macros
proc macro_span {pattern} {
    set low  ""
    set high ""
    foreach macro [matching_insts $pattern] {
        set box [$macro getBBox]
        if {$low eq "" || [$box xMin] < $low} {
            set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
            set high [$box xMax]
        }
    }
    if {$low eq ""} {
        error "spares: no macro matches $pattern"
    }
    list $low $high
}

proc anchor_points {kind pattern column} {
    set points {}
    if {$kind eq "pins"} {
        # A group of read pins stands where the base reads none of them, since
        # no register, and so no clock leaf, lies beside those pins; else at
        # the middle of all read pins. It lies half-way across the channel.
        set unread {}
        set all_y {}
        foreach macro [matching_insts $pattern] {
            foreach iterm [$macro getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set box [$iterm getBBox]
                set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                lappend points $point
                lappend all_y [lindex $point 1]
                set net [$iterm getNet]
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    lappend unread $point
                }
            }
        }
        if {[llength $points] == 0} {
            error "spares: anchor $kind $pattern finds nothing"
        }
        if {[llength $unread] > 0} {
            set points $unread
        }
        set y [expr {round([tcl::mathop::+ {*}$all_y] / double([llength $all_y]))}]
        return [list [median [lmap point $points { lindex $point 0 }]] $y]
    } else {
        set span {}
        if {$column ne ""} {
            set span [macro_span $column]
        }
        foreach inst [matching_insts $pattern] {
            if {![[$inst getMaster] isSequential]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$span ne "" && ($x < [lindex $span 0] || $x > [lindex $span 1])} continue
            lappend points [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $points] == 0} {
        error "spares: anchor $kind $pattern $column finds nothing"
    }
    list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------
# Each tie cell drives at most spare_tie_fanout inputs, the kit's fanout
# limit.
proc tie_pin {group level} {
    global spare_tie_fanout spare_ties
    set key "$group $level"
    if {[dict exists $spare_ties $key]} {
        set net [dict get $spare_ties $key]
        if {[llength [$net getITerms]] <= $spare_tie_fanout} {
            return $net
        }
    }
    set block [ord::get_db_block]
    set cell  [expr {$level ? "tiehi" : "tielo"}]
    set index [llength [matching_insts "spare_${group}_${cell}_*"]]
    set name  "spare_${group}_${cell}_$index"
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$cell] $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    $inst setDoNotTouch 1
    dict set spare_ties $key $net
    return $net
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Logic spares have every input tied low and their outputs open. Spare flops
# take D low, reset high, the scan enable and the group's clock port; the
# scan stitch puts them into the chains of their clock domain, and the tree
# builder clocks them from leaves of their own region.
set spare_ties [dict create]
set scan_enable [[$block findBTerm scan_en] getNet]
set total 0

foreach {group kind pattern column clock} $spare_groups {
    lassign [anchor_points $kind $pattern $column] x y
    set clock_net [[$block findBTerm $clock] getNet]
    set cells {}

    foreach {name count} $spare_mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        set short [string map {sg13g2_ ""} $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${group}_${short}_$index"]
            if {[$master isSequential]} {
                [$inst findITerm D] connect [tie_pin $group 0]
                [$inst findITerm RESET_B] connect [tie_pin $group 1]
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect $clock_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [tie_pin $group 0]
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    lappend cells {*}[matching_insts "spare_${group}_tie*"]

    # The group is laid out as a block of rows around its anchor, and
    # detailed placement legalizes it.
    set row_height [[[lindex $cells 0] getMaster] getHeight]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {round($spare_row_width * $dbu)}]
    set rows  [expr {($width + $row_width - 1) / $row_width}]
    set left  [expr {$x - $row_width / 2}]
    set cursor_x $left
    set cursor_y [expr {$y - $rows * $row_height / 2}]
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor_x + $cell_width > $left + $row_width} {
            set cursor_x $left
            incr cursor_y $row_height
        }
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        incr cursor_x $cell_width
    }
    puts [format "spares: %-12s %3d cells at (%.1f, %.1f) um" $group [llength $cells] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr total [llength $cells]
}
# Tie nets are held only once every input is on them.
foreach net [dict values $spare_ties] {
    $net setDoNotTouch 1
}
global_connect
puts "spares: $total cells in [expr {[llength $spare_groups] / 5}] groups"

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
