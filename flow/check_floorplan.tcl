# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set misses   0

proc judge {item passed detail} {
    if {$passed} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr ::misses
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(VIEW_DIR)/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every query of the constraints must find something, and every endpoint must
# be timed.
set sdc $::env(SDC_FILE)
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list @ $command] {
        set found [checked_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "@ $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
judge "sdc_matches" [expr {[llength $::unmatched] == 0}] \
    "[file tail $sdc]: [llength $::unmatched] queries match nothing [lrange $::unmatched 0 2]"

with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set warnings [regexp -all -line {^Warning} $setup_report]
judge "constrained" [expr {$warnings == 0}] \
    "[file tail $sdc]: [string trim [lindex [split $setup_report "\n"] 0]]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge "macro_count" [expr {[llength $macros] == 13}] "[llength $macros] macros"

set grid [expr {int(round([[$db getTech] getManufacturingGrid]))}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]

    # Half 0 and bank 0 face their channel from above, the rest from below.
    set facing [expr {[regexp {_b0_|_h0} $name] ? "R0" : "MX"}]
    judge "macro_place" [expr {$placed && $inside && $on_grid}] \
        "$name fixed $placed, inside core $inside, on grid $on_grid"
    judge "macro_orientation" [expr {$orientation in $macro_orientations && $orientation eq $facing}] \
        "$name $orientation, planned $facing"
}

set overlaps 0
set halo [expr {int(round($macro_halo * $dbu))}]
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
judge "macro_overlap" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge "supply_pins" [expr {[llength $open_supply] == 0}] \
    "[llength $open_supply] supply pins off their net [lrange $open_supply 0 2]"

# After global placement the cells are not yet on their rows, so only the
# grid and the fixed macros are judged there.
set legalized [expr {$::env(CHECK_STAGE) eq "detail"}]
foreach net {VDD VSS} {
    set options [expr {$legalized ? {} : {-floorplanning}}]
    set connected [expr {![catch {check_power_grid -net $net {*}$options} message]}]
    judge "grid_$net" $connected [expr {$connected ? "all shapes connected" : $message}]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# The outline follows from the standard-cell area at synthesis, read from the
# synthesized netlist, plus the macros.
set synthesis_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $line -> cell]} {
        set master [$db findMaster $cell]
        set synthesis_area [expr {$synthesis_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $netlist

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {$synthesis_area / ($core_width * $core_height)}]
judge "utilization" [expr {abs($utilization - $core_utilization) <= 0.005}] \
    [format "%.1f%% of the core at synthesis, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
judge "aspect" [expr {abs($core_height / $core_width - $core_aspect) <= 0.01}] \
    [format "core %.1f x %.1f um" $core_width $core_height]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set crossing_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
            incr crossing_rows
            break
        }
    }
}
judge "keepout_rows" [expr {$macro_halo > 0 && $crossing_rows == 0}] \
    "$crossing_rows rows within $macro_halo um of a macro"

if {$legalized} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keepout [$macro getBBox]
            if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    judge "keepout_cells" [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

    set legal [expr {![catch {check_placement} message]}]
    judge "legal" $legal [expr {$legal ? "placement is legal" : $message}]
}

set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]]
judge "placed" [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# West pins enter at the mouth of channel A of column 0, the record leaves the
# east edge, and the AHB and scan pins sit above and below the east region.
proc macro_box {pattern} {
    foreach inst $::macros {
        if {[regexp $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "check_floorplan: no macro matches $pattern"
}
set mouth_low  [[macro_box {u_smp_b1_w0}] yMax]
set mouth_high [[macro_box {u_smp_b0_w0}] yMin]
set east_start 0
foreach inst $macros {
    set east_start [expr {max($east_start, [[$inst getBBox] xMax])}]
}

proc pin_side {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} { return [list west $x $y] }
    if {[$box xMax] == [$die xMax]} { return [list east $x $y] }
    if {[$box yMax] == [$die yMax]} { return [list north $x $y] }
    if {[$box yMin] == [$die yMin]} { return [list south $x $y] }
    return [list inside $x $y]
}

set misplaced {}
set low_layer  [[[$db getTech] findLayer Metal2] getRoutingLevel]
set high_layer [[[$db getTech] findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [pin_side $bterm] side x y
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {$layer < $low_layer || $layer > $high_layer} {
        lappend misplaced "$name off the signal layers"
    }
    if {[regexp {^(clk|rst_n|smp_)} $name]} {
        set good [expr {$side eq "west" && $y > $mouth_low && $y < $mouth_high}]
    } elseif {[regexp {^rec_} $name]} {
        set good [expr {$side eq "east"}]
    } elseif {[regexp {^h} $name]} {
        set good [expr {$side eq "north" && $x > $east_start}]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set good [expr {$side eq "south" && $x > $east_start}]
    } else {
        set good 0
    }
    if {!$good} {
        lappend misplaced "$name $side"
    }
}
judge "pin_sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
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
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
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

# Repairs buffer with buffers, delay cells and inverter pairs.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv* [[$inst getMaster] getName]
}

proc buffer_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    $output getNet
}

# The scan data pins reached from a net, through buffers only.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                set next [buffer_output $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

# The flop that drives a net, straight or through buffers and inverters.
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set next [buffer_output [$iterm getInst]]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return 0
}

set plain_flops {}
set scan_flops  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        lappend scan_flops $inst
    } elseif {![string match sg13g2_*lgcp* $name]} {
        lappend plain_flops $inst
    }
}
judge "scan_flops" [expr {[llength $plain_flops] == 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange [lmap inst $plain_flops { $inst getName }] 0 2]"

set domain [dict create]
foreach inst $scan_flops {
    dict set domain $inst [clock_port [$inst findITerm CLK]]
}

# The scan enable must reach every flop from its port through buffers and an
# even number of inverters.
set unenabled 0
foreach inst $scan_flops {
    set source [[$inst findITerm SCE] getNet]
    set inverted 0
    while {$source ne "NULL" && [llength [$source getBTerms]] == 0} {
        set driver [driver_of $source]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            set source NULL
            break
        }
        set inverted [expr {$inverted ^ [is_inverter [$driver getInst]]}]
        set source [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq "NULL" || $inverted || [[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
        incr unenabled
    }
}
judge "scan_enable" [expr {$unenabled == 0}] "$unenabled scan flops not enabled by scan_en"

set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
set visited [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set clock [expr {$index < $scan_chains_core ? "clk" : "hclk"}]
    set length 0
    set crossed 0
    set broken ""
    set last ""
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            set broken "forks at [$net getName]"
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $visited $inst]} {
            set broken "loops at [$inst getName]"
            break
        }
        dict set visited $inst $index
        if {[dict get $domain $inst] ne $clock} {
            incr crossed
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    set ends [expr {$last ne "" && $net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]

    # A chain must not end on a first synchronizer stage.
    set unsafe 0
    if {$last ne ""} {
        set source [source_flop [[$last findITerm D] getNet]]
        set unsafe [expr {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock}]
    }
    judge "scan_chain" [expr {$broken eq "" && $length > 0 && $ends && $crossed == 0 && !$unsafe}] \
        "chain $index on $clock: $length flops, reaches scan_out $ends, other domain $crossed, ends on a first stage $unsafe $broken"
}
set missed [expr {[llength $scan_flops] - [dict size $visited]}]
judge "scan_coverage" [expr {$missed == 0}] "$missed scan flops on no chain"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals route on Metal2 to Metal5, the grid uses Metal1 rails, Metal5 and
# TopMetal1, the SRAM pins add Metal4, and TopMetal2 stays free.
judge "signal_layers" [expr {$signal_layers eq "Metal2-Metal5"}] "settings give $signal_layers"

set stray {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set layer [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
                lappend stray "[$net getName] [$layer getName]"
            }
        }
    }
}
judge "grid_layers" [expr {[llength $stray] == 0}] \
    "[llength $stray] shapes off their layers [lrange [lsort -unique $stray] 0 2]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
