# ==============================================================================
# floorplan.tcl : outline, macro columns, channels and pins
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Standard cells at synthesis plus macros fill the core to the utilization
# setting, on a 2:1 core with the long side east-west.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} {
        set site $found
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_rows   [expr {int(round(sqrt($core_area * $core_aspect) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites  [expr {int(round($core_area / $core_height / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------
# Column k holds sample word k. From north to south: bank 0 (pins down) and
# bank 1 (pins up) around channel A, line-buffer halves 0 and 1 of row buffer k
# around channel B, and the bottom band, where column 2 holds the pixel table.
proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set sample_macros {}
set line_macros   {}
set table_macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_smp_b(\d)_w(\d)} $name -> bank word]} {
        lappend sample_macros [list $name $bank $word]
    } elseif {[regexp {u_line_r(\d)_h(\d)} $name -> row half]} {
        lappend line_macros [list $name $row $half]
    } elseif {[regexp {u_pixel_table} $name]} {
        lappend table_macros $name
    } else {
        error "floorplan: macro $name has no place in the plan"
    }
}
if {[llength $sample_macros] != 6 || [llength $line_macros] != 6 || [llength $table_macros] != 1} {
    error "floorplan: expected 6 sample, 6 line-buffer and 1 pixel-table macros"
}

lassign [macro_size [lindex $sample_macros 0 0]] column_width sample_height
lassign [macro_size [lindex $line_macros 0 0]] - line_height
lassign [macro_size [lindex $table_macros 0]] - table_height

set bank0_y     [snap [expr {$core_ury - $sample_height}] $row_height $core_lly]
set bank1_y     [snap [expr {$bank0_y - $channel_a_height - $sample_height}] $row_height $core_lly]
set half0_y     [snap [expr {$bank1_y - 2 * $macro_halo - $line_height}] $row_height $core_lly]
set half1_y     [snap [expr {$half0_y - $channel_b_height - $line_height}] $row_height $core_lly]
set table_y     $core_lly
set channel_a   [list [expr {$bank1_y + $sample_height}] $bank0_y]
set channel_b   [list [expr {$half1_y + $line_height}] $half0_y]
set channel_c   [list [expr {$table_y + $table_height}] $half1_y]

proc column_x {word} {
    global core_llx column_width column_gap site_width
    snap [expr {$core_llx + $word * ($column_width + $column_gap)}] $site_width $core_llx
}

foreach entry $sample_macros {
    lassign $entry name bank word
    set y [expr {$bank == 0 ? $bank0_y : $bank1_y}]
    set orientation [expr {$bank == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list [column_x $word] $y] -orientation $orientation -exact
}
foreach entry $line_macros {
    lassign $entry name row half
    set y [expr {$half == 0 ? $half0_y : $half1_y}]
    set orientation [expr {$half == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list [column_x $row] $y] -orientation $orientation -exact
}
place_macro -macro_name [lindex $table_macros 0] -location [list [column_x 2] $table_y] -orientation MX -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

set east_x [expr {[column_x 2] + $column_width + $macro_halo}]
puts [format "floorplan: channel A %.1f-%.1f, B %.1f-%.1f, C %.1f-%.1f, east region from x %.1f" \
    {*}$channel_a {*}$channel_b {*}$channel_c $east_x]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The vertical channels between columns carry every route from channel A to
# channel B and the bottom band, since Metal2 to Metal4 cannot cross a macro.
# Their cell density is capped to keep that room.
foreach word {0 1} {
    set x0 [expr {[column_x $word] + $column_width + $macro_halo}]
    set x1 [expr {[column_x [expr {$word + 1}]] - $macro_halo}]
    create_blockage -region [list $x0 $core_lly $x1 $core_ury] -max_density $channel_density
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set west_pins  [concat [get_ports {clk rst_n smp_valid smp_start}] [get_ports smp_data*]]
set east_pins  [get_ports rec_*]
set north_pins [get_ports h*]
set south_pins [concat [get_ports scan_*] [get_ports test_mode]]

set die     [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set mouth   [format "left:%.2f-%.2f" {*}$channel_a]
set north   [format "top:%.2f-%.2f" $east_x $die_urx]
set south   [format "bottom:%.2f-%.2f" $east_x $die_urx]

set_io_pin_constraint -pin_names $west_pins  -region $mouth
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $north_pins -region $north
set_io_pin_constraint -pin_names $south_pins -region $south

place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_upright -min_distance $pin_spacing

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
report_design_area
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
