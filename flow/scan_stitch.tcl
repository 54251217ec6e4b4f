# ==============================================================================
# scan_stitch.tcl : scan chains by location, one clock domain each
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# A flop belongs to the clock port that its CLK pin traces back to, through
# clock gates and buffers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk hclk}} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not clk or hclk"
    }
    dict set domain $inst $port
}

# A first synchronizer stage is a flop whose D pin is driven by a flop of the
# other domain, straight or through buffers and inverters (a register reset
# to one is stored inverted).
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set first_stages {}
dict for {inst port} $domain {
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $port} {
        lappend first_stages $inst
    }
}
puts "scan_stitch: [dict size $domain] scan flops, [llength $first_stages] first synchronizer stages"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Flops of a domain are cut into chains of equal length by x, and each chain
# runs in bands of rows, turning at the end of every band.
set band_height 30.0
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_chains {flops count band} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[place_of $inst] }]]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set bands [dict create]
        foreach entry [lrange $by_x $first $last] {
            dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
        }
        set order {}
        set turn 0
        foreach key [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            lappend order {*}[lmap entry $row { lindex $entry 0 }]
        }
        lappend chains $order
    }
    return $chains
}

set core_flops   {}
set fabric_flops {}
dict for {inst port} $domain {
    if {$port eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend fabric_flops $inst
    }
}
set chains [concat \
    [order_chains $core_flops   $scan_chains_core   [expr {$band_height * $dbu}]] \
    [order_chains $fabric_flops $scan_chains_fabric [expr {$band_height * $dbu}]]]

# A chain must not end on a first synchronizer stage, whose output would then
# reach a scan port through a metastable flop: the last plain flop moves to
# the end instead.
set ordered {}
foreach chain $chains {
    if {[lindex $chain end] in $first_stages} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {[lindex $chain $index] ni $first_stages} break
        }
        set moved [lindex $chain $index]
        set chain [linsert [lreplace $chain $index $index] end $moved]
    }
    lappend ordered $chain
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

set index 0
foreach chain $ordered {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low. The tie net may feed other constant
    # pins too, so the tie cell goes only once nothing else reads it.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set readers [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $readers] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous

    set clock [dict get $domain [lindex $chain 0]]
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    incr index
}

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
write_verilog $::env(CHECKPOINT_OUT).v
