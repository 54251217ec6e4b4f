# ==============================================================================
# settings.tcl : layout settings of the partition, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilization    0.53
set core_aspect         0.5
set core_margin         10.0
# Channel sizes follow the global-route congestion map of the first placement,
# where 40 um vertical channels and a 120 um channel B overflowed by 2,600
# tracks, most of them on Metal2 and Metal4 beside the line-buffer macros.
set column_gap          100.0
set channel_a_height    160.0
set channel_b_height    160.0
set macro_halo          6.0
set channel_density     30
set pin_layer_across    Metal3
set pin_layer_upright   Metal2
set pin_spacing         1.68
set macro_orientations  {R0 MX}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width          0.44
set strap_layer         Metal5
set spine_layer         TopMetal1
set spine_width         4.0
set spine_pitch         50.4
set macro_strap_width   2.0
set macro_strap_pitch   16.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains_core    7
set scan_chains_fabric  1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set signal_layers       Metal2-Metal5
set clock_layers        Metal2-Metal5
set place_density       0.60
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
}
