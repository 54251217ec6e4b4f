# ==============================================================================
# eco_delta.tcl : saturation logic added to the routed base
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------
# The base layout is recorded for the count of changes at the end.
report_corner_slack "eco_delta: base"
write_layout_record $::env(CHECKPOINT_OUT).base

# Worst recovery slack on each reset net of the base, so that a new
# register joins only nets with time to spare
set reset_slack [dict create]
foreach pin [get_pins -hierarchical */RESET_B] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [string map {\\ {}} [get_full_name $net]]
    set slack [get_property $pin slack_max]
    if {![dict exists $reset_slack $name] || $slack < [dict get $reset_slack $name]} {
        dict set reset_slack $name $slack
    }
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set prefix eco_saturation

# ------------------------------------------------------------------------------
# Delta netlist
# ------------------------------------------------------------------------------
# The synthesized delta is a flat netlist of library cells. Escaped names
# lose their backslash and the space that ends them.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc bits {text} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $text - stem high low]} {
        set step [expr {$high >= $low ? -1 : 1}]
        set names {}
        for {set index $high} {$index != $low + $step} {incr index $step} {
            lappend names "$stem\[$index\]"
        }
        return $names
    }
    return [list $text]
}

set source [read [open $::env(DELTA_NETLIST)]]
regsub -all {/\*.*?\*/} $source {} source
regsub -all -line {//.*$} $source {} source

set port_direction [dict create]
set delta_cells    [dict create]
set aliases        [dict create]
foreach statement [split $source ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|endmodule|wire)\M} $statement]} continue
    if {[regexp {^(input|output)\s+(\[\d+:\d+\])?\s*(.*)$} $statement - direction range names]} {
        foreach name [split $names ","] {
            foreach bit [bits "[string trim $name]$range"] {
                dict set port_direction $bit $direction
            }
        }
        continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement - left right]} {
        if {[regexp {^\d+'} $right]} {
            error "eco_delta: constant assignment '$statement'; the delta must take constants from tie cells"
        }
        dict set aliases [net_name $left] [net_name $right]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement - master name body]} {
        error "eco_delta: cannot read '$statement'"
    }
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        if {[string trim $net] ne ""} {
            dict set pins $pin [net_name $net]
        }
    }
    dict set delta_cells [net_name $name] [list $master $pins]
}
puts "eco_delta: [dict size $delta_cells] cells in the delta netlist"

# ------------------------------------------------------------------------------
# Base objects by name
# ------------------------------------------------------------------------------
# A register is found by its source name, before the '$' that synthesis
# appends. The database escapes the brackets of names.
proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set registers [lindex [split [plain [$inst getName]] "\$"] 0] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco_delta: no register $name in the base"
    }
    dict get $::registers $name
}

proc instance_pin {text} {
    set split [string last "/" $text]
    set inst [$::block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_delta: no instance for $text"
    }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_delta: no pin $text"
    }
    return $iterm
}

# Driver of a net through buffers and delay cells, or "" at a port
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Pins join and leave nets through these, since the SRAM read nets are
# held dont_touch against repair buffers and keep that hold.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    dict set ::touched [$net getName] $net
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# Each delta port bit gets a base net (inputs) or base pins to drive
# (outputs). Every pin of the base that the delta joins or drives is an
# anchor for the placement of the cells on its net.
set port_net     [dict create]
set port_sinks   [dict create]
set port_joins   [dict create]
set reg_names    [dict create]
set reg_patterns [dict create]
set hook_count   0

foreach line [split [read [open $::env(HOOKS)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [regexp -inline -all {\S+} $line] port kind object pattern
    set ports   [bits $port]
    set objects [bits $object]
    if {$kind in {drive_pin join_d} && [llength $ports] == 1} {
        set ports [lrepeat [llength $objects] $port]
    }
    if {[llength $ports] != [llength $objects]} {
        error "eco_delta: $port and $object differ in width"
    }
    foreach bit $ports object_bit $objects {
        switch $kind {
            pin      { set iterm [instance_pin $object_bit]
                       set net [$iterm getNet]
                       if {$net eq "NULL"} {
                           set net [odb::dbNet_create $block "${prefix}_[regsub -all {[^A-Za-z0-9]} $object_bit _]"]
                           attach $iterm $net
                       }
                       dict set port_net $bit [list $net $iterm] }
            q        { set iterm [[register $object_bit] findITerm Q]
                       dict set port_net $bit [list [$iterm getNet] $iterm] }
            d        { set iterm [[register $object_bit] findITerm D]
                       dict set port_net $bit [list [$iterm getNet] $iterm] }
            keep     { set flop  [register $object_bit]
                       set gate  [source_of [[$flop findITerm D] getNet]]
                       set found {}
                       foreach iterm [[$gate getInst] getITerms] {
                           if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                           set origin [source_of [$iterm getNet]]
                           if {$origin ne "" && [$origin getInst] eq $flop} continue
                           lappend found $iterm
                       }
                       if {[llength $found] != 1} {
                           error "eco_delta: [llength $found] candidate inputs for $bit at [[$gate getInst] getName]"
                       }
                       dict set port_net $bit [list [[lindex $found 0] getNet] [lindex $found 0]] }
            drive_d  { dict lappend port_sinks $bit [[register $object_bit] findITerm D] }
            drive_pin { dict lappend port_sinks $bit [instance_pin $object_bit] }
            join_d   { dict lappend port_joins $bit [[register $object_bit] findITerm D] }
            register { dict set reg_names $bit $object_bit
                       dict set reg_patterns $bit $pattern }
            default  { error "eco_delta: unknown hook kind $kind" }
        }
        incr hook_count
    }
}
puts "eco_delta: $hook_count hooks"

# The patched design's registers give the full names of the new ones.
set design_names [dict create]
foreach {- name} [regexp -all -inline -line {^\s*sg13g2_\S+\s+(\\\S+|\S+)\s*\(} [read [open $::env(ECO_NETLIST)]]] {
    set name [net_name $name]
    dict set design_names [lindex [split $name "\$"] 0] $name
}

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------
# The fillers are recorded and removed, so the new cells and the repair
# buffers find free sites. The fill stage puts back every one that no cell
# covers, under its own name.
set fill_record [open $::env(CHECKPOINT_OUT).fillers w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    puts $fill_record [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
}
close $fill_record
remove_fillers

# ------------------------------------------------------------------------------
# Delta cells and nets
# ------------------------------------------------------------------------------
# Incremental routing starts before the edits, so every net that they
# touch is routed again.
global_route -start_incremental

set new_insts {}
set new_flops {}
set touched   [dict create]
set delta_net [dict create]

proc resolve {name} {
    while {[dict exists $::aliases $name]} {
        set name [dict get $::aliases $name]
    }
    return $name
}

# Layout net of a delta net: the hooked base net for an input port, a new
# net otherwise, named after the register that drives it where there is one
proc layout_net {name {register ""}} {
    if {$name eq ""} {
        error "eco_delta: a delta pin has no net"
    }
    set name [resolve $name]
    if {[dict exists $::delta_net $name]} {
        return [dict get $::delta_net $name]
    }
    if {[dict exists $::port_direction $name] && [dict get $::port_direction $name] eq "input"} {
        if {![dict exists $::port_net $name]} {
            error "eco_delta: input $name has no hook"
        }
        set net [lindex [dict get $::port_net $name] 0]
    } else {
        set net_label [expr {$register ne "" ? $register : "$::prefix[regsub -all {[^A-Za-z0-9]+} _$name _]"}]
        set net [odb::dbNet_create $::block [escaped $net_label]]
    }
    dict set ::delta_net $name $net
    dict set ::touched [$net getName] $net
    return $net
}

dict for {name entry} $delta_cells {
    lassign $entry master pins
    if {[string match sg13g2_tie* $master]} continue
    set base [lindex [split $name "\$"] 0]
    if {[dict exists $reg_names $base]} {
        set design [dict get $reg_names $base]
        if {![dict exists $design_names $design]} {
            error "eco_delta: the patched design has no register $design"
        }
        set cell_name [dict get $design_names $design]
        set master [dict get $scan_twins $master]
    } else {
        set design ""
        set cell_name "$prefix[regsub -all {[^A-Za-z0-9]+} _$name _]"
        regsub {_$} $cell_name {} cell_name
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $cell_name]]
    lappend new_insts $inst
    dict for {pin net} $pins {
        if {$pin in {CLK RESET_B}} continue
        set register [expr {$pin eq "Q" ? $design : ""}]
        attach [$inst findITerm $pin] [layout_net $net $register]
    }
    if {$design ne ""} {
        lappend new_flops [list $inst $base [expr {[resolve [dict get $pins RESET_B]] ne "rst_n"}]]
    }
}

# Output ports take over the pins that they drive; the old nets lose them.
foreach {bit sinks} [concat $port_sinks $port_joins] {
    set net [layout_net $bit]
    foreach iterm $sinks {
        detach $iterm
        attach $iterm $net
    }
}
foreach bit [dict keys $port_direction] {
    if {[dict get $port_direction $bit] eq "output" && ![dict exists $port_sinks $bit]} {
        error "eco_delta: output $bit drives nothing in the base"
    }
}
puts "eco_delta: [llength $new_insts] cells added, [llength $new_flops] of them registers"

# ------------------------------------------------------------------------------
# Tree nets of the new registers
# ------------------------------------------------------------------------------
# A new register joins nets of the trees of its own unit's registers that
# have a load left under the kit's fanout limit of 8: a clock leaf, a reset
# leaf (a tie net where it has no reset) and a scan enable leaf.
set fanout_limit 8
set reach        50.0
set reset_margin 0.5
set scan_skew    0.1

proc loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc driver {net} {
    lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

proc distance {from to} {
    expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($::dbu)}
}

# Mean place of the base loads of a net
proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $::new_insts} continue
        lassign [pin_place $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Root of a tree net, up through its buffers and inverters: a port, a clock
# gate or a tie cell
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set source [driver $net]
        if {$source eq ""} break
        set master [[[$source getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return tie
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    $net getName
}

# Nets of each tree pin of the base registers, with their roots. Clock
# gates are left out: the tree brings their clock well ahead of the
# registers', so a register on a gate's net would be clocked early.
set tree_nets [dict create]
foreach inst [dict values $registers] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![dict exists $tree_nets $pin [$net getName]]} {
            dict set tree_nets $pin [$net getName] [list [tree_root $net] $net]
        }
    }
}

# Base registers of each new one, by the pattern of its hook
set references [dict create]
foreach entry $new_flops {
    lassign $entry flop base
    set pattern "^[string map {* .* . \\. [ \\[ ] \\]} [dict get $reg_patterns $base]]\$"
    set found {}
    dict for {name inst} $registers {
        if {[regexp $pattern $name] && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "eco_delta: no base register matches [dict get $reg_patterns $base]"
    }
    dict set references [$flop getName] $found
}

# Nets of a pin of the reference registers
proc reference_nets {flop pin} {
    set nets [dict create]
    foreach inst [dict get $::references [$flop getName]] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    dict values $nets
}

# Nets of a tree pin that share a root with those of the reference
# registers; tie nets where the register has no reset
proc candidate_nets {flop pin is_tied} {
    set roots {}
    foreach inst [dict get $::references [$flop getName]] {
        set net [[$inst findITerm $pin] getNet]
        lappend roots [lindex [dict get $::tree_nets $pin [$net getName]] 0]
    }
    if {$pin eq "RESET_B" && $is_tied} {
        set roots tie
    } else {
        set roots [lsearch -all -inline -not -exact $roots tie]
    }
    set nets {}
    dict for {name entry} [dict get $::tree_nets $pin] {
        if {[lindex $entry 0] in $roots} {
            lappend nets [lindex $entry 1]
        }
    }
    return $nets
}

# Nearest net with a free load, by the mean place of its loads, and with at
# least the given free sites around them; with the count of such nets and
# their free loads within the reach
proc nearest_net {place nets {sites 0}} {
    set best ""
    set best_distance 1e30
    set near 0
    set free 0
    foreach net $nets {
        set room [expr {$::fanout_limit - [loads $net]}]
        if {$room <= 0} continue
        set centre [load_centre $net]
        if {[free_sites $centre] < $sites} continue
        set gap [distance $place $centre]
        if {$gap <= $::reach} {
            incr near
            incr free $room
        }
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "eco_delta: no net with a free load among [llength $nets]"
    }
    list $best $best_distance $near $free
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# The sites under the removed fillers, counted in tiles
set tile [expr {round(10.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_tiles [dict create]
foreach filler [split [string trim [read [open $::env(CHECKPOINT_OUT).fillers]]] "\n"] {
    lassign $filler - master x y
    dict incr free_tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [expr {[[$db findMaster $master] getWidth] / $site_width}]
}

# Free sites within the reach of a place
proc free_sites {place {radius 2}} {
    lassign $place x y
    set tx [expr {$x / $::tile}]
    set ty [expr {$y / $::tile}]
    set count 0
    for {set i -$radius} {$i <= $radius} {incr i} {
        for {set j -$radius} {$j <= $radius} {incr j} {
            if {[dict exists $::free_tiles "[expr {$tx + $i}],[expr {$ty + $j}]"]} {
                incr count [dict get $::free_tiles "[expr {$tx + $i}],[expr {$ty + $j}]"]
            }
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each new cell aims at the mean place of the base pins on its nets and of
# its new neighbours, which settles in a few rounds. Registers that read
# SRAM pins stay at the mean place of those pins, where the read access
# leaves the least time.
set anchors [dict create]
foreach entry [dict values $port_net] {
    lassign $entry net iterm
    dict lappend anchors [$net getName] [pin_place $iterm]
}
foreach {bit sinks} [concat $port_sinks $port_joins] {
    set net [layout_net $bit]
    foreach iterm $sinks {
        dict lappend anchors [$net getName] [pin_place $iterm]
    }
}

set core [$block getCoreArea]
set place [dict create]
foreach inst $new_insts {
    dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc settle {rounds fixed} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        foreach inst $::new_insts {
            set name [$inst getName]
            if {$name in $fixed} {
                dict set next $name [dict get $::place $name]
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
                set points {}
                if {[dict exists $::anchors [$net getName]]} {
                    set points [dict get $::anchors [$net getName]]
                }
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getName]
                    if {$neighbour ne $name && [dict exists $::place $neighbour]} {
                        lappend points [dict get $::place $neighbour]
                    }
                }
                foreach point $points {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            if {[llength $xs] == 0} {
                dict set next $name [dict get $::place $name]
            } else {
                dict set next $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
        set ::place $next
    }
}

# A register whose logic reads SRAM pins aims at the mean place of those
# pins, where the read access leaves the least time. The rest settle with
# the logic.
set sram_nets [dict create]
foreach entry [dict values $port_net] {
    lassign $entry net iterm
    if {[[$iterm getInst] isBlock]} {
        dict set sram_nets [$net getName] 1
    }
}

# SRAM pins in the fan-in of a register, through new logic
proc sram_fan_in {flop} {
    set queue [list [[$flop findITerm D] getNet]]
    set seen {}
    set points {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        if {[dict exists $::sram_nets [$net getName]]} {
            lappend points {*}[dict get $::anchors [$net getName]]
            continue
        }
        set source [driver $net]
        if {$source eq "" || [$source getInst] ni $::new_insts || [[[$source getInst] getMaster] isSequential]} continue
        foreach iterm [[$source getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $points
}

proc centre {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

set fixed {}
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set points [sram_fan_in $flop]
    if {[llength $points] > 0} {
        dict set place [$flop getName] [centre $points]
        lappend fixed [$flop getName]
    }
}
settle 40 $fixed

# Each new register then takes the nearest clock leaf of its unit's
# registers with a free load and free sites around its loads, whose clock
# arrival its paths were timed with. Where no such leaf lies within
# leaf_reach, it takes the nearest such leaf below the same clock root, as
# the spare flops' leaves beside the unread SRAM pins. It moves to the
# middle of the leaf's loads, so that its clock wire stays short, and the
# logic settles again around it.
set leaf_sites 150
set leaf_reach 150.0
set joined {}
foreach entry $new_flops {
    set flop [lindex $entry 0]
    set aim [dict get $place [$flop getName]]
    if {[catch {nearest_net $aim [reference_nets $flop CLK] $leaf_sites} found] || [lindex $found 1] > $leaf_reach} {
        set found [nearest_net $aim [concat [reference_nets $flop CLK] [candidate_nets $flop CLK 0]] $leaf_sites]
    }
    lassign $found net gap
    lassign [nearest_net $aim [candidate_nets $flop CLK 0]] - - near free
    puts [format "eco_delta: %s aims at %.1f %.1f um with %d free sites within 20 um and %d clock leaves with %d free loads within %.0f um" \
        [$flop getName] {*}[lmap value $aim { expr {$value / double($dbu)} }] [free_sites $aim] $near $free $reach]
    puts [format "eco_delta: %s joins clock leaf %s (%d loads), %.1f um from its aim, with %d free sites within 20 um" \
        [$flop getName] [$net getName] [loads $net] $gap [free_sites [load_centre $net]]]
    dict set place [$flop getName] [load_centre $net]
    attach [$flop findITerm CLK] $net
    dict set touched [$net getName] $net
    lappend joined [$flop getName]
}
settle 40 $joined

# A register without a reset takes the nearest tie net with a free load, or
# a tie cell of its own where none is within the reach.
set tie_master [$db findMaster sg13g2_tiehi]
foreach entry $new_flops {
    lassign $entry flop base is_tied
    if {!$is_tied} continue
    set aim [dict get $place [$flop getName]]
    lassign [nearest_net $aim [candidate_nets $flop RESET_B 1]] net gap
    if {$gap > $reach} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_[llength $new_insts]"]
        set net [odb::dbNet_create $block "${prefix}_tie_[llength $new_insts]"]
        [$tie findITerm L_HI] connect $net
        lappend new_insts $tie
        dict set place [$tie getName] $aim
        set gap 0.0
    }
    attach [$flop findITerm RESET_B] $net
    dict set touched [$net getName] $net
    puts [format "eco_delta: %s ties its reset to %s, %.1f um from its aim" [$flop getName] [$net getName] $gap]
}

# Release 1.2 built its change from spares of one group, whose inputs and
# output run to registers about 300 um away, since a change in metal can move
# no cell. This revision changes every mask, so each of those spares moves
# to the middle of the pins that its nets join, found over rounds as the
# new cells' places are, and its nets are routed again. The wires then stay
# short and need no buffers. The cells keep the status of spares.
set moved_spares {}
set spare_place [dict create]
if {[info exists ::env(MOVED_SPARES)]} {
    foreach line [split [string trim [read [open $::env(MOVED_SPARES)]]] "\n"] {
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL"} {
            error "eco_delta: release 1.2's spare [lindex $line 0] is missing"
        }
        lappend moved_spares $inst
        dict set spare_place [$inst getName] [pin_place [lindex [$inst getITerms] 0]]
    }
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        foreach inst $moved_spares {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $spare_place [$neighbour getName]]} {
                        lappend points [dict get $spare_place [$neighbour getName]]
                    } elseif {[dict exists $place [$neighbour getName]]} {
                        lappend points [dict get $place [$neighbour getName]]
                    } else {
                        lappend points [pin_place $other]
                    }
                }
            }
            if {[llength $points] == 0} {
                error "eco_delta: release 1.2's spare [$inst getName] joins no net"
            }
            dict set next [$inst getName] [centre $points]
        }
        set spare_place $next
    }
    foreach inst $moved_spares {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# The detailed placer moves only the new cells, into free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach inst $locked {
    dict set before [$inst getName] [$inst getLocation]
}
foreach inst $new_insts {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set spare_from [dict create]
set spare_status [dict create]
foreach inst $moved_spares {
    dict set spare_from [$inst getName] [pin_place [lindex [$inst getITerms] 0]]
    dict set spare_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [dict get $spare_place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $moved_spares {
    $inst setPlacementStatus [dict get $spare_status [$inst getName]]
    puts [format "eco_delta: release 1.2's spare %s moved %.1f um, now %.1f um from its aim" [$inst getName] \
        [distance [dict get $spare_from [$inst getName]] [pin_place [lindex [$inst getITerms] 0]]] \
        [distance [dict get $spare_place [$inst getName]] [pin_place [lindex [$inst getITerms] 0]]]]
}

set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
        incr moved
    }
}
set shift 0.0
foreach inst $new_insts {
    set shift [expr {max($shift, [distance [dict get $place [$inst getName]] [pin_place [lindex [$inst getITerms] 0]]])}]
}
puts [format "eco_delta: %d base cells moved, new cells at most %.1f um from their aim" $moved $shift]

# ------------------------------------------------------------------------------
# Reset, scan enable and chain
# ------------------------------------------------------------------------------
# Each new register joins the nearest reset and scan enable nets with a free
# load, and enters the scan chain just ahead of a base register, so every
# chain keeps its ends.
foreach entry $new_flops {
    lassign $entry flop base is_tied
    set place_now [pin_place [$flop findITerm CLK]]
    set leaf [[$flop findITerm CLK] getNet]
    set report [format "%s placed %.1f um from its clock leaf loads" [$flop getName] [distance [load_centre $leaf] $place_now]]
    foreach pin {RESET_B SCE} {
        if {$pin eq "RESET_B" && $is_tied} continue
        set nets [candidate_nets $flop $pin 0]
        if {$pin eq "RESET_B"} {
            set nets [lmap net $nets { expr {[dict exists $reset_slack [plain [$net getName]]] && \
                [dict get $reset_slack [plain [$net getName]]] >= $reset_margin ? $net : [continue]} }]
        }
        lassign [nearest_net $place_now $nets] net gap
        append report [format ", %s %s (%d loads, %.1f um)" $pin [$net getName] [loads $net] $gap]
        attach [$flop findITerm $pin] $net
        dict set touched [$net getName] $net
    }

    # The scan hop goes into the nearest register of the unit or of the same
    # leaf whose clock comes within the skew limit of the new one's, so it
    # needs no hold buffer; the nearest of the unit is taken where none does.
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    set choices [dict get $references [$flop getName]]
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $inst ni $new_insts && [$inst findITerm SCD] ne "NULL"} {
            lappend choices $inst
        }
    }
    set next ""
    set next_distance 1e30
    set fallback ""
    set fallback_distance 1e30
    foreach inst $choices {
        set gap [distance $place_now [pin_place [$inst findITerm SCD]]]
        if {$gap < $fallback_distance} {
            set fallback $inst
            set fallback_distance $gap
        }
        set other [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {abs($other - $arrival) <= $scan_skew && $gap < $next_distance} {
            set next $inst
            set next_distance $gap
        }
    }
    if {$next eq ""} {
        set next $fallback
    }
    set chain_in [[$next findITerm SCD] getNet]
    detach [$next findITerm SCD]
    attach [$next findITerm SCD] [[$flop findITerm Q] getNet]
    attach [$flop findITerm SCD] $chain_in
    dict set touched [$chain_in getName] $chain_in
    puts "eco_delta: $report, scan ahead of [$next getName]"
}

global_connect

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The touched nets lose their old wires and are routed again on the grid.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
write_guides $::env(CHECKPOINT_OUT).guide

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
set touched_file [open $::env(CHECKPOINT_OUT).nets w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "eco_delta: [dict size $touched] nets touched"

write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
