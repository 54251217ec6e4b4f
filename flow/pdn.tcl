# ==============================================================================
# pdn.tcl : core and macro power grid
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins, crossed by the chip's
# TopMetal2 straps. TopMetal2 itself stays free.
define_pdn_grid -name core -voltage_domains CORE -pins $spine_layer

# Rails join the TopMetal1 straps by via stacks. Metal5 runs parallel to the
# rails, so it serves only the macros below.
add_pdn_stripe -grid core -layer Metal1       -width $rail_width  -followpins
add_pdn_stripe -grid core -layer $spine_layer -width $spine_width -pitch $spine_pitch -offset [expr {$spine_pitch / 4}]

add_pdn_connect -grid core -layers [list Metal1 $spine_layer]

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, VDD! only over the periphery
# (the 38.8 um next to the pin edge) and VDDARRAY! over the array. Metal5
# straps at a 16 um pitch cross both in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]

add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $spine_layer]

pdngen

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
