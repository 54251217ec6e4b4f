# ==============================================================================
# write_views.tcl : abstract, timing model and mode constraints
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set output   $::env(VIEW_OUT)

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# One corner is loaded a session. With several, every model would take the
# slow corner's clock-to-output and hide hold misses at the chip level.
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
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $::env(MACROS) {
    read_liberty $::env(VIEW_DIR)/${macro}_[dict get $macro_views $corner].lib
}

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
# The abstract blocks every layer that the block uses over its whole area,
# so the chip routes over it on TopMetal2 alone.
switch $::env(VIEW_KIND) {
    liberty {
        write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $output
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $output
    }
    sdc {
        write_sdc -digits 4 $output
    }
    default {
        error "write_views: no view kind $::env(VIEW_KIND)"
    }
}
