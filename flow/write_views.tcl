# ==============================================================================
# write_views.tcl : abstract, timing model and mode constraints
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set output   $::env(VIEW_OUT)
set kind     $::env(VIEW_KIND)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The abstract blocks every layer that the block uses over its whole area,
# so the chip routes over it on TopMetal2 alone.
if {$kind eq "lef"} {
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

# ------------------------------------------------------------------------------
# Libraries and parasitics
# ------------------------------------------------------------------------------
# A timing model is written with its own corner alone loaded. With several,
# every model would take the slow corner's clock-to-output and hide hold
# misses at the chip level. The SRAMs have no fast view at -40 C, so their
# -55 C view stands in, as in the block's own sign-off.
set cell_views {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
set macro_views {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}
set spefs $::env(VIEW_SPEFS)

define_corners {*}[dict keys $spefs]
dict for {corner spef} $spefs {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $::env(VIEW_MACROS)/${macro}_[dict get $macro_views $corner].lib
    }
}

read_db $::env(VIEW_DB)
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival at
# every loaded corner, so the written constraints name that register's clock
# pin in place of the helper that found it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
switch $kind {
    liberty {
        set corner [lindex [dict keys $spefs] 0]
        write_timing_model -corner $corner -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $output
    }
    sdc {
        write_sdc -digits 4 $output
    }
    default {
        error "write_views: no view kind $kind"
    }
}
