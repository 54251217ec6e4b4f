# ==============================================================================
# cts.tcl : port buffers, clock and reset trees, SRAM clock taps
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trees.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# ------------------------------------------------------------------------------
# Channel density caps
# ------------------------------------------------------------------------------
# The density caps over the column gaps steer global placement only. The
# legalizer counts them over the whole gap, which is full at the channel
# ends, so no buffer could stand anywhere in a gap. They are taken off before
# the tree and the repairs.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the chip sees one known
# load and drive at each pin. Clock and reset ports get theirs from their
# trees below.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Read capture registers
# ------------------------------------------------------------------------------
# The read nets are held unbuffered, so each capture register is moved to the
# row just outside the halo in front of its SRAM output pin. Placed by its
# fanout, it could sit a millimetre away and break the read pin's load limit.
set moved 0
foreach macro $macros {
    set box    [$macro getBBox]
    set facing_down [expr {[$macro getOrient] eq "R0"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {![[$register getMaster] isSequential]} continue
        lassign [pin_center $iterm] x -
        set height [[$register getMaster] getHeight]
        if {$facing_down} {
            set y [expr {[$box yMin] - round($macro_halo * $dbu) - $height}]
        } else {
            set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
        }
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        incr moved
    }
}
detailed_placement
puts "cts: $moved read capture registers moved to their SRAM pins"

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would balance the SRAM clock pins with the registers.
# They are taken off the clock net here and hung on the tree after it is
# built, at a point that gives them their lead.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach macro $macros {
    set iterm [$macro findITerm A_CLK]
    if {[$iterm getNet] ne $clock_net} {
        error "cts: [$macro getName] is not clocked by clk"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The tree builder sizes its nets to the design's load limit by placement
# estimates, and routing adds up to a third to the long ones. It is given a
# tighter limit, and the constraints are read again once the trees stand.
set_max_capacitance $cts_max_capacitance [current_design]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Core reset tree
# ------------------------------------------------------------------------------
# rst_n reaches about 6,000 reset pins across the whole core within its
# recovery budget. Repairs string its buffers into chains of 50 and more,
# which miss that budget by over a nanosecond, so the net is cleared of them
# and given a balanced tree by the clock tree builder instead.
set buffers {}
set queue [list [[$block findBTerm rst_n] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
set reset_net [[$block findBTerm rst_n] getNet]
puts "cts: [llength $buffers] buffers taken off rst_n, [llength [$reset_net getITerms]] loads"

# The tree goes on the upper signal layers, whose capacitance is about half
# that of Metal2 and Metal3, so that fewer repeaters span the core. Nets
# behind new buffers inherit the layers.
hook_net_layers $reset_layers [get_nets [$reset_net getName]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list $reset_net] -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a cell of its own, driven from the tree net whose
# slow-corner arrival lies closest to the mean register latency less the
# planned lead. Candidates are the nets of the ungated part of the tree near
# the pin. The tree is built of buffers and inverters, so a net of inverted
# phase is tapped by an inverter and judged by its falling edge.
set latency [register_latency max]
set target  [expr {$latency - $macro_clock_lead}]
puts [format "cts: mean register latency %.3f ns, SRAM clock target %.3f ns" $latency $target]

set taps [tree_taps $clock_net]
puts "cts: [llength $taps] tree nets of the ungated clock as tap candidates"

# Candidates are ranked by their arrival plus a delay that grows with the
# distance to the pin. The best few are tried in turn, and the one whose
# measured SRAM clock arrival lies closest to the target is kept. The tap
# cell stands halfway, so that neither wire breaks the load limit.
# A tap whose straight way to the pin crosses a macro would be routed round
# it, so it is left out.
proc crosses_macro {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set step 1} {$step < 20} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 20.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 20.0}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc ranked_taps {iterm} {
    lassign [pin_center $iterm] x y
    set ranked {}
    foreach tap $::taps {
        lassign $tap net phase arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        if {$distance > $::macro_tap_radius || [crosses_macro $tap_x $tap_y $x $y]} continue
        set delay [expr {$::macro_tap_delay + $distance * $::macro_tap_delay_per_um}]
        lappend ranked [list [expr {abs($arrival + $delay - $::target)}] {*}$tap]
    }
    if {[llength $ranked] == 0} {
        error "cts: no clock tree net within $::macro_tap_radius um of [[$iterm getInst] getName]"
    }
    lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_tap_trials - 1}]
}

# A point inside a macro or its halo moves to the nearest edge of that box,
# where rows are free.
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set halo [expr {round(($::macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set core [$block getCoreArea]
        set moves {}
        if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
        if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
        return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
    }
    return [list $x $y]
}

# A tap is a chain of cells from the tree net to the SRAM clock pin, one for
# each stretch of the way, so that no wire of it breaks the load limit. The
# first cell inverts where the tree net does. The chain is made anew and
# legalized for each trial, since the legalizer can move its cells far from
# a crowded channel.
proc hang_tap {iterm tap index} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    lassign $tap - net phase arrival tap_x tap_y
    foreach inst [$block getInsts] {
        if {[string match "sram_clock_tap_${index}_*" [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach old [$block getNets] {
        if {[string match "sram_clock_${index}_*" [$old getName]] && $old ne [$iterm getNet]} {
            odb::dbNet_destroy $old
        }
    }
    if {[$iterm getNet] eq "NULL"} {
        set wire [odb::dbNet_create $block "sram_clock_${index}_out"]
        $wire setSigType CLOCK
        $iterm connect $wire
    }

    lassign [pin_center $iterm] pin_x pin_y
    set distance [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double([$block getDbUnitsPerMicron])}]
    set count [expr {max(1, int(ceil($distance / $::macro_tap_stretch)))}]
    set input $net
    for {set stage 1} {$stage <= $count} {incr stage} {
        set master [expr {$stage == 1 && $phase ? $::macro_clock_inverter : $::macro_clock_buffer}]
        set cell [odb::dbInst_create $block [$db findMaster $master] "sram_clock_tap_${index}_$stage"]
        [$cell findITerm A] connect $input
        if {$stage == $count} {
            set output [$iterm getNet]
        } else {
            set output [odb::dbNet_create $block "sram_clock_${index}_$stage"]
            $output setSigType CLOCK
        }
        [$cell findITerm [expr {$stage == 1 && $phase ? "Y" : "X"}]] connect $output
        set share [expr {($stage - 0.5) / $count}]
        $cell setLocation {*}[clear_of_macros [expr {round($tap_x + $share * ($pin_x - $tap_x))}] \
                                              [expr {round($tap_y + $share * ($pin_y - $tap_y))}]]
        $cell setPlacementStatus PLACED
        set input $output
    }
    detailed_placement
    estimate_parasitics -placement
    get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise
}

# Taps share tree nets, so a later tap can move an earlier one. A second
# round chooses again for every SRAM that ended over a tolerance from the
# target.
proc choose_tap {iterm index} {
    set best ""
    set best_error 1e9
    foreach tap [ranked_taps $iterm] {
        set reached [hang_tap $iterm $tap $index]
        if {abs($reached - $::target) < $best_error} {
            set best_error [expr {abs($reached - $::target)}]
            set best $tap
        }
    }
    hang_tap $iterm $best $index
}

set index 0
foreach iterm $macro_clocks {
    choose_tap $iterm $index
    incr index
}
set index 0
foreach iterm $macro_clocks {
    set reached [get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise]
    if {abs($reached - $target) > $macro_tap_tolerance} {
        set reached [choose_tap $iterm $index]
    }
    set tap_net [[[[ord::get_db_block] findInst "sram_clock_tap_${index}_1"] findITerm A] getNet]
    puts [format "cts: %-22s tapped from %-20s, SRAM clock at %.3f ns" \
        [[$iterm getInst] getName] [$tap_net getName] $reached]
    incr index
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_sram_clocks
report_leaf_room $cts_fanout_limit $cts_leaf_radius
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -corner fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose

# ------------------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------------------
write_db  $::env(CHECKPOINT_OUT).odb
write_def $::env(CHECKPOINT_OUT).def
