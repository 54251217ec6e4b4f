# ==============================================================================
# load.tcl : libraries, constraints and wire values of every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set platform $::env(PLATFORM_DIR)
set macros   $::env(MACROS)

# The SRAM views are run-time copies with a corrected output limit. Stages
# from the clock tree on time the slow and the fast corner together.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set views [dict get $corner_views $corner]
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${views}.lib
        foreach macro $macros {
            read_liberty -corner $corner $::env(VIEW_DIR)/${macro}_[dict get $corner_macro_views $corner].lib
        }
    }
} else {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
        read_liberty $::env(VIEW_DIR)/${macro}_slow_1p08V_125C.lib
    }
}

if {[info exists ::env(CHECKPOINT_IN)]} {
    read_db $::env(CHECKPOINT_IN)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
