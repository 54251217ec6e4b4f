# ==============================================================================
# metal_eco.tcl : delta logic mapped onto placed spare cells
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_corner_slack "metal_eco: base"
write_layout_record $::env(CHECKPOINT_OUT).base

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Delta netlist
# ------------------------------------------------------------------------------
# A flat netlist of library cells. Escaped names lose their backslash and
# the space that ends them.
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
    if {[regexp {^assign\M} $statement]} {
        error "metal_eco: '$statement' needs a cell, and only spares may be used"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement - master name body]} {
        error "metal_eco: cannot read '$statement'"
    }
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        if {[string trim $net] ne ""} {
            dict set pins $pin [net_name $net]
        }
    }
    dict set delta_cells [net_name $name] [list $master $pins]
}
puts "metal_eco: [dict size $delta_cells] cells in the delta netlist"

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# Registers are found by their source name, before the '$' that synthesis
# appends.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set registers [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "metal_eco: no register $name in the base"
    }
    dict get $::registers $name
}

set port_net   [dict create]
set port_sinks [dict create]
foreach line [split [read [open $::env(HOOKS)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [regexp -inline -all {\S+} $line] port kind object
    set ports   [bits $port]
    set objects [bits $object]
    if {[llength $ports] != [llength $objects]} {
        error "metal_eco: $port and $object differ in width"
    }
    foreach bit $ports object_bit $objects {
        switch $kind {
            q       { dict set port_net $bit [[[register $object_bit] findITerm Q] getNet] }
            d       { dict set port_net $bit [[[register $object_bit] findITerm D] getNet] }
            drive_d { dict lappend port_sinks $bit [[register $object_bit] findITerm D] }
            default { error "metal_eco: unknown hook kind $kind" }
        }
    }
}
dict for {bit direction} $port_direction {
    if {$direction eq "input" && ![dict exists $port_net $bit]} {
        error "metal_eco: input $bit has no hook"
    }
    if {$direction eq "output" && ![dict exists $port_sinks $bit]} {
        error "metal_eco: output $bit drives nothing in the base"
    }
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Spares are named spare_<group>_<cell>_<n>. A logic spare is free while its
# output is open. The groups are taken nearest first from the mean place of
# the pins that the delta drives.
proc centre {boxes} {
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
}

set free_spares [dict create]
set group_boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([a-z0-9]+_[0-9]+)_([0-9]+)$} [$inst getName] - group short index]} continue
    if {[string match tie* $short]} continue
    dict lappend group_boxes $group [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free_spares "$group [$master getName]" $inst
    }
}

set aim [centre [lmap iterm [concat {*}[dict values $port_sinks]] { $iterm getBBox }]]
set group_order {}
dict for {group boxes} $group_boxes {
    lassign [centre $boxes] x y
    lappend group_order [list $group [expr {hypot($x - [lindex $aim 0], $y - [lindex $aim 1]) / $dbu}]]
}
set group_order [lsort -real -index 1 $group_order]
puts [format "metal_eco: nearest group %s, %.0f um from the driven pins" {*}[lindex $group_order 0]]

# Wires of other nets over a spare's pins shut them in, since those wires
# are held. The nearest group's free spares of each kind are taken in the
# order of the wire shapes of other nets that lie over or beside their pins
# on Metal1, Via1 and Metal2, fewest first.
set reach [expr {round(0.4 * $dbu)}]
set region ""
dict for {key list} $free_spares {
    if {[lindex $key 0] ne [lindex $group_order 0 0]} continue
    foreach inst $list {
        set box [$inst getBBox]
        if {$region eq ""} {
            set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $region x0 y0 x1 y1
            set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
set near_shapes {}
set shape [odb::dbShape]
lassign $region rx0 ry0 rx1 ry1
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set box [$wire getBBox]
    if {$box eq "NULL" || [$box xMax] < $rx0 || [$box xMin] > $rx1 || [$box yMax] < $ry0 || [$box yMin] > $ry1} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        if {![regexp {^(Metal1|Metal2|Via1)} $layer]} continue
        if {[$shape xMax] < $rx0 || [$shape xMin] > $rx1 || [$shape yMax] < $ry0 || [$shape yMin] > $ry1} continue
        lappend near_shapes [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}

# Returns the nets whose shapes overlap a signal pin, and the count of
# shapes beside the pins.
proc pin_blockers {inst} {
    set over {}
    set beside 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set own [$iterm getNet]
        set box [$iterm getBBox]
        foreach entry $::near_shapes {
            lassign $entry net sx0 sy0 sx1 sy1
            if {$net eq $own} continue
            if {$sx1 < [$box xMin] - $::reach || $sx0 > [$box xMax] + $::reach || \
                $sy1 < [$box yMin] - $::reach || $sy0 > [$box yMax] + $::reach} continue
            incr beside
            if {$sx1 <= [$box xMin] || $sx0 >= [$box xMax] || $sy1 <= [$box yMin] || $sy0 >= [$box yMax]} continue
            if {$net ni $over} {
                lappend over $net
            }
        }
    }
    list $over $beside
}

set blockers [dict create]
dict for {key list} $free_spares {
    if {[lindex $key 0] ne [lindex $group_order 0 0]} continue
    set scored {}
    foreach inst $list {
        lassign [pin_blockers $inst] over beside
        dict set blockers $inst $over
        lappend scored [list $inst [llength $over] $beside]
    }
    set scored [lsort -integer -index 1 [lsort -integer -index 2 $scored]]
    dict set free_spares $key [lmap entry $scored { lindex $entry 0 }]
    puts "metal_eco: free $key: [join [lmap entry $scored { format %s:%d/%d [[lindex $entry 0] getName] [lindex $entry 1] [lindex $entry 2] }] { }]"
}

proc free_count {group master} {
    set key "$group $master"
    expr {[dict exists $::free_spares $key] ? [llength [dict get $::free_spares $key]] : 0}
}

proc take_spare {master} {
    foreach entry $::group_order {
        set key "[lindex $entry 0] $master"
        if {[free_count [lindex $entry 0] $master] > 0} {
            set list [dict get $::free_spares $key]
            dict set ::free_spares $key [lrange $list 1 end]
            return [lindex $list 0]
        }
    }
    error "metal_eco: no free spare $master in any group"
}

# A gate that the nearest group has run out of is built there from the
# gate of opposite polarity and an inverter, before a farther group is
# used.
set opposite {
    sg13g2_nor2_1  sg13g2_or2_1
    sg13g2_or2_1   sg13g2_nor2_1
    sg13g2_nand2_1 sg13g2_and2_1
    sg13g2_and2_1  sg13g2_nand2_1
}
set nearest [lindex $group_order 0 0]
set output_pin {sg13g2_nor2_1 Y sg13g2_or2_1 X sg13g2_nand2_1 Y sg13g2_and2_1 X}

proc mapped_cells {name master pins} {
    global nearest opposite output_pin
    if {[free_count $nearest $master] > 0 || ![dict exists $opposite $master]} {
        return [list [list $name $master $pins]]
    }
    set twin [dict get $opposite $master]
    if {[free_count $nearest $twin] == 0 || [free_count $nearest sg13g2_inv_1] == 0} {
        return [list [list $name $master $pins]]
    }
    set out_pin [dict get $output_pin $master]
    set inner "${name}_inverted"
    set twin_pins [dict remove $pins $out_pin]
    dict set twin_pins [dict get $output_pin $twin] $inner
    list [list "${name}_a" $twin $twin_pins] \
         [list "${name}_b" sg13g2_inv_1 [dict create A $inner Y [dict get $pins $out_pin]]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Incremental routing starts before the edits, so every net that they touch
# is routed again. A used spare leaves its tie net, which is routed again
# too, since its old wire reaches the pin.
global_route -start_incremental

set touched    [dict create]
set delta_net  [dict create]
set used       {}
set spare_list [open $::env(CHECKPOINT_OUT).spares w]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc layout_net {name} {
    if {[dict exists $::delta_net $name]} {
        return [dict get $::delta_net $name]
    }
    if {[dict exists $::port_net $name]} {
        set net [dict get $::port_net $name]
    } else {
        set net [odb::dbNet_create $::block "small[regsub -all {[^A-Za-z0-9]+} _$name _]"]
    }
    dict set ::delta_net $name $net
    touch $net
    return $net
}

# Spares and tie nets are held dont_touch against the repairs. The hold is
# lifted for each connection and put back.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

dict for {delta_name entry} $delta_cells {
    foreach cell [mapped_cells $delta_name {*}$entry] {
        lassign $cell name master pins
        set inst [take_spare $master]
        lappend used [$inst getName]
        puts $spare_list [list [$inst getName] $master $name]
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "metal_eco: $master has no pin $pin"
            }
            reconnect $iterm [layout_net $net]
        }
    }
}
close $spare_list

# Wires that lie over a used spare's pin must give way, and are routed
# again with the touched nets.
set released {}
foreach name $used {
    set inst [$block findInst $name]
    if {[dict exists $blockers $inst]} {
        foreach net [dict get $blockers $inst] {
            if {$net ni $released && ![dict exists $touched [$net getName]]} {
                lappend released $net
            }
        }
    }
}
set released_file [open $::env(CHECKPOINT_OUT).released w]
puts $released_file [join [lsort [lmap net $released { $net getName }]] "\n"]
close $released_file
puts "metal_eco: [llength $released] nets give way at the used spares' pins"

# Output ports take over the register pins that they drive.
dict for {bit sinks} $port_sinks {
    set net [layout_net $bit]
    foreach iterm $sinks {
        reconnect $iterm $net
    }
}
puts "metal_eco: [llength $used] spares used for [dict size $delta_cells] delta cells, 0 cells added"

# ------------------------------------------------------------------------------
# Global route of the touched nets
# ------------------------------------------------------------------------------
# The touched nets lose their old wires and are routed below the supply
# grid's layers. With METAL_LONG_LAYERS set, nets whose pins span more than
# METAL_LONG_UM (half the perimeter of their box) take those layers
# instead; release 1.2 leaves it empty, and run metal-m5-1 set Metal4-Metal5
# (runs/metal_change_1_2.rst, section 4).
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

proc pin_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($width + $height) / double($dbu)}]
}

proc sta_nets {names} {
    lmap name $names { get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] }
}

set metal_signal_layers Metal2-Metal4
set long_layers $::env(METAL_LONG_LAYERS)
set names       [lmap net [dict values $touched] { $net getName }]
set long_names  {}
set short_names {}
foreach net [dict values $touched] {
    if {$long_layers ne "" && [pin_span $net] > $::env(METAL_LONG_UM)} {
        lappend long_names [$net getName]
    } else {
        lappend short_names [$net getName]
    }
}
hook_net_layers $metal_signal_layers [sta_nets $short_names]
if {[llength $long_names] > 0} {
    hook_net_layers $long_layers [sta_nets $long_names]
    puts "metal_eco: [llength $long_names] nets over $::env(METAL_LONG_UM) um on $long_layers"
}
set long_file [open $::env(CHECKPOINT_OUT).long w]
puts -nonewline $long_file [join [lsort $long_names] "\n"]
close $long_file
global_route -end_incremental
write_guides $::env(CHECKPOINT_OUT).guide

set nets_file [open $::env(CHECKPOINT_OUT).nets w]
puts $nets_file [join [lsort $names] "\n"]
close $nets_file
puts "metal_eco: [llength $names] nets touched"

write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
