# ==============================================================================
# metal_route.tcl : detailed route of the nets that the spares joined
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------
# The router moves neighbouring wires to make room, dont_touch or not. Every
# net that the edit did not touch is therefore made special for the route,
# with its wire's shapes as special wires, which the router takes as fixed.
# Its own wire is set aside in the database and joined to it again
# afterwards.
set touched [dict create]
foreach name [split [string trim [read [open $::env(TOUCHED_NETS)]]] "\n"] {
    dict set touched $name 1
}

# Nets whose wires lie over a used spare's pin give way where the router
# needs it.
set released [dict create]
foreach name [split [string trim [read [open $::env(RELEASED_NETS)]]] "\n"] {
    if {$name ne ""} {
        dict set released $name 1
    }
}

set held  {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $released [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] \
                [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "metal_route: [dict size $touched] nets to route, [dict size $released] free to give way, [llength $held] held"

proc sta_net {name} {
    get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}
# Nets that the spare stage gave other layers (METAL_LONG_LAYERS) keep them.
set long [dict create]
foreach name [split [string trim [read [open $::env(LONG_NETS)]]] "\n"] {
    if {$name ne ""} {
        dict set long $name 1
    }
}
hook_net_layers Metal2-Metal4 [lmap name [dict keys $touched] { if {[dict exists $long $name]} continue; sta_net $name }]
if {[dict size $long] > 0} {
    hook_net_layers $::env(METAL_LONG_LAYERS) [lmap name [dict keys $long] { sta_net $name }]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Without timing the router cures antennas by wire alone and adds no
# repeater.
read_guides $::env(GUIDES)
detailed_route -output_drc $::env(CHECKPOINT_OUT).drc.rpt -no_timing \
    -or_seed $route_seed -verbose 1

foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "metal_route: the route changed the cell count from $cells_before to $cells_after"
}
# The check routes nothing, so the held wires stay as they are.
set antennas [check_antennas]
file delete $::env(CHECKPOINT_OUT).check.rpt
detailed_route -check_only -output_drc $::env(CHECKPOINT_OUT).check.rpt
set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $::env(CHECKPOINT_OUT).check.rpt]]]]
puts "metal_route: $markers router markers, $antennas antenna violations"
hook_wiring_check
if {$markers > 0 || $antennas > 0} {
    error "metal_route: $markers markers and $antennas antenna violations left"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "metal_route: the last passes changed the cell count"
}

# Only the touched nets, and those that gave way, may differ from the
# base's wires.
report_changes "metal_route: against the base" $::env(BASE_RECORD)
set moved {}
foreach net [rerouted_nets [lindex [read_layout_record $::env(BASE_RECORD)] 1]] {
    if {[dict exists $released [$net getName]]} {
        puts "metal_route: [$net getName] gave way"
    } elseif {![dict exists $touched [$net getName]]} {
        lappend moved [$net getName]
    }
}
if {[llength $moved] > 0} {
    error "metal_route: [llength $moved] held nets were routed anew, as [lrange $moved 0 9]"
}

write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
