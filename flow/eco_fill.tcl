# ==============================================================================
# eco_fill.tcl : base fillers put back, new fillers in the rest
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Base fillers
# ------------------------------------------------------------------------------
# Every filler of the base that no new or moved cell covers goes back under
# its own name and place, so the frozen placement keeps it.
lassign [read_layout_record $::env(BASE_RECORD)] base_cells
set new_boxes [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && \
        [lrange [dict get $base_cells [$inst getName]] 1 2] eq [$inst getLocation]} continue
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set covered  0
foreach line [split [string trim [read [open $::env(FILLERS)]]] "\n"] {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set hit 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set hit 1
                break
            }
        }
    }
    if {$hit} {
        incr covered
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco_fill: $restored base fillers put back, $covered covered by new or moved cells"

# ------------------------------------------------------------------------------
# New fillers
# ------------------------------------------------------------------------------
# Plain fillers only, as in the base: the kit's decap cells break the
# Metal1 spacing rule beside some neighbours.
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
report_changes "eco_fill: against the base" $::env(BASE_RECORD)

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
