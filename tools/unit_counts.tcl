# ==============================================================================
# unit_counts.tcl : cell count of each unit at synthesis
# ==============================================================================

# The same libraries, rules and constraints as tools/synth.tcl, with the units
# kept apart so that report_cell_usage can give each one's count.
set top        $::env(TOP)
set out_dir    $::env(COUNT_DIR)
set platform   $::env(PLATFORM_DIR)
set file_list  $::env(RTL_FILES)

set_thread_count $::env(NUM_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(VIEW_DIR)/${macro}_slow_1p08V_125C.lib
}
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1
    sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_*
    sg13g2_einvn_* sg13g2_antennanp sg13g2_dlygate*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
read_rtl -top $top -ignore_assertions {*}$sources
set_keep_hierarchy ipe_sample_writer ipe_sequencer ipe_window_sum ipe_neighbor_sum \
    ipe_cleaning ipe_moments ipe_parameters ipe_ahb_regs ipe_handshake_core \
    ipe_handshake_fabric ipe_sram_1024x64 ipe_sram_64x64 ipe_sram_512x64
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium
write_netlist $out_dir/units.v
report_cell_usage
