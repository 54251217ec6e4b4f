# ==============================================================================
# synth.tcl : synthesis of the partition with gatesyn
# ==============================================================================

# Inputs come from the environment that the Makefile sets.
set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set platform   $::env(PLATFORM_DIR)
set file_list  $::env(RTL_FILES)

set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# The kit's slow corner comes first because it sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(VIEW_DIR)/${macro}_slow_1p08V_125C.lib
}

# Scan flops are swapped in after the floorplan, so synthesis must not use
# them as enable flops.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_dlygate*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity so that the rtl check and the
# equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The file list holds one source a line, relative to the repository or to
# the list itself, and may name include folders as +incdir+DIR.
set sources  {}
set includes {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -include $folder
        continue
    }
    if {![file exists $line]} {
        set line [file join [file dirname $file_list] $line]
    }
    lappend sources $line
}
read_rtl -top $top {*}$includes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat $out_dir/synth.v

report_results
report_design_area
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
