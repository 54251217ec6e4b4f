# ==============================================================================
# picture.tcl : layout picture for the README
# ==============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only; the grid and the routing would hide the floorplan.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width 900 [file normalize $::env(PICTURE_PNG)]
exit
