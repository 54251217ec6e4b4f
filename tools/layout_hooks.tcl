# ==============================================================================
# layout_hooks.tcl : steps that the place-and-route tool has beyond OpenROAD
# ==============================================================================
# The layout scripts in flow/ keep to OpenROAD's commands. Where a stage
# needs a command of laypnr's own, it calls one of the procedures below,
# which flow/load.tcl sources from LAYOUT_HOOKS.

# Routing layers of single nets (laypnr's set_net_routing). New buffers on
# the nets inherit the layers.
proc hook_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Repair rounds on the routed design (laypnr's repair_routed_timing). Each
# round extracts, repairs setup, hold, slew and load, routes the touched
# nets again and is taken back if it ends worse. With design 0 the slew and
# load repair is left out.
proc hook_routed_repair {rounds setup_margin hold_margin extract_args design_args route_args {design 1}} {
    set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args]
    if {$design} {
        lappend options -design_args $design_args
    } else {
        lappend options -skip_design
    }
    repair_routed_timing {*}$options
}

# Last router passes on what the repairs left (laypnr's finish_route); the
# count of router markers left is returned.
proc hook_route_finish {} {
    finish_route
}

# Opens, dangling wires and unrouted nets (laypnr's check_wiring)
proc hook_wiring_check {} {
    check_wiring
}
