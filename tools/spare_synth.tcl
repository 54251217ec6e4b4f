# ==============================================================================
# spare_synth.tcl : delta logic mapped to the spare cell mix
# ==============================================================================

# Inputs come from the environment that the Makefile sets.
set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set platform   $::env(PLATFORM_DIR)

set_thread_count 1

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the cells of a spare group may be used, since the delta is built
# from spares and no cell may be added.
set_dont_use {sg13g2_*}
unset_dont_use $::env(SPARE_CELLS)

read_rtl -top $top $::env(DELTA_RTL)
link_design $top

synthesize -effort medium
write_netlist -flat $out_dir/synth.v

report_design_area
report_cell_usage
