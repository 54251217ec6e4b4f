# ==============================================================================
# scan_insert.tcl : scan flops in place of every flop
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Every flop is replaced by its scan twin under the same name, since the two
# masters differ in pin count and cannot be swapped in place. D, CLK, RESET_B
# and Q keep their nets.
# The scan enable is wired now and the scan data pins after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $scan_twins $name]} {
        if {[string match sg13g2_sdf* $name]} continue
        if {[string match sg13g2_*lgcp* $name]} continue
        incr plain
        puts "scan_insert: [$inst getName] ($name) has no scan twin"
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set flop [$inst getName]
    $inst rename ${flop}_plain
    set scan [odb::dbInst_create $block $twin $flop]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_insert: $swapped flops swapped, $plain left without a twin"
if {$plain > 0} {
    error "scan_insert: every flop must be a scan flop"
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
