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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Each group holds the mix below and serves a change of about 20 gates and
# 4 flops in the unit beside it (floorplan, section 6). A group lies at the
# median of its anchor: the read pins of the named macros, or the registers
# of a unit, within the x extent of the named macros where one is given.
set spare_mix {
    sg13g2_nand2_1    4
    sg13g2_nor2_1     4
    sg13g2_and2_1     2
    sg13g2_or2_1      2
    sg13g2_xor2_1     2
    sg13g2_inv_1      4
    sg13g2_mux2_1     2
    sg13g2_a21oi_1    2
    sg13g2_o21ai_1    2
    sg13g2_buf_2      2
    sg13g2_sdfrbpq_1  4
}
set spare_groups {
    sample_w0    pins       u_smp_b*_w0.u_sram  {}                 clk
    sample_w1    pins       u_smp_b*_w1.u_sram  {}                 clk
    sample_w2    pins       u_smp_b*_w2.u_sram  {}                 clk
    neighbor_w0  registers  u_neighbor_sum.*    u_line_r0_h*.u_sram clk
    neighbor_w1  registers  u_neighbor_sum.*    u_line_r1_h*.u_sram clk
    neighbor_w2  registers  u_neighbor_sum.*    u_line_r2_h*.u_sram clk
    pixel_table  registers  u_pixel_table.*     {}                 clk
    cleaning     registers  u_cleaning.*        {}                 clk
    moments      registers  u_moments.*         {}                 clk
    parameters   registers  u_parameters.*      {}                 clk
    ahb          registers  u_ahb_regs.*        {}                 hclk
}
set spare_tie_fanout    8
set spare_row_width     40.0

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# Liberty corner of the cells and of the SRAM views, by corner name
set corner_views {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m40C
}
set corner_macro_views {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. Leaf clusters of 7
# leave at least one free load on every leaf for a flop that a later change
# adds or moves to another clock.
set cts_fanout_limit      8
set cts_cluster_size      7
set cts_leaf_radius       150.0
set cts_max_skew          0.25
set cts_buffer_distance   120.0
set cts_max_capacitance   0.045
set reset_layers          Metal4-Metal5
# SRAM clocks lead the mean register clock at the slow corner. Tap nets are
# ranked with a delay for the tap chain and its wire, and the best few tried.
# A tap chain has one cell for each stretch of its way.
set macro_clock_lead      1.2
set macro_clock_buffer    sg13g2_buf_8
set macro_clock_inverter  sg13g2_inv_8
set macro_tap_delay       0.10
set macro_tap_delay_per_um 0.0006
set macro_tap_radius      1000.0
set macro_tap_trials      10
set macro_tap_tolerance   0.08
set macro_tap_stretch     150.0

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
set setup_margin          0.05
set hold_margin           0.10
# Percent of the load and slew limits kept in hand for the maximum-RC
# extraction of the slow corner
set load_margin           15
set slew_margin           10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Share of each layer's tracks held back in global routing. Metal2 carries
# the pin access of every row, so it is held back most.
set route_layer_adjustments {
    Metal2  0.25
    Metal3  0.15
    Metal4  0.10
    Metal5  0.10
}
set antenna_diode         sg13g2_antennanp
set antenna_margin        30
set route_seed            0
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
set eco_rounds            3
# Load limit of the constraints, held on the tree nets that the repairs skip
set load_limit            0.064
set split_buffer          sg13g2_buf_8
set eco_split_passes      3
set eco_setup_margin      0.05
# The sign-off's fast corner takes the minimum RC and read hold about 40 ps
# below this stage's nominal extraction. The margin keeps about 0.1 ns at
# sign-off for the saturation revision's added loads and rerouted nets.
set eco_hold_margin       0.10
# SRAM clock lead on the routed design, and the estimates that keep a moved
# tap's tree net under the load limit
set routed_clock_lead     1.1
set tap_rounds            3
set tap_wire_capacitance  0.0002
set tap_pin_capacitance   0.010
