# ==============================================================================
# check_spares.tcl : spare cell count, places and ties
# ==============================================================================

# Every spare of the mix must stand in its group, fixed, with each input on a
# tie cell of its group and, for logic, its output open. Spares that a change
# has taken are named in used and only counted. Returns the count of faults.
proc check_spares {{used {}}} {
    global spare_groups spare_mix
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set faults 0
    set total_cells 0
    set total_ties  0
    set total_area  0.0
    puts [format "%-12s %6s %5s %5s %10s" group spares ties used "area (um2)"]
    foreach {group kind pattern column clock} $spare_groups {
        set cells 0
        set taken 0
        set area  0.0
        foreach {name count} $spare_mix {
            set short [string map {sg13g2_ ""} $name]
            set family [regsub {_[0-9]+$} $name ""]
            for {set index 0} {$index < $count} {incr index} {
                set inst_name "spare_${group}_${short}_$index"
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    puts "check_spares: FAIL $inst_name is missing"
                    incr faults
                    continue
                }
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr cells
                if {![string match ${family}_* [$master getName]]} {
                    puts "check_spares: FAIL $inst_name is a [$master getName]"
                    incr faults
                }
                if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
                    puts "check_spares: FAIL $inst_name is [$inst getPlacementStatus], not fixed"
                    incr faults
                }
                if {$inst_name in $used} {
                    incr taken
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal]} {
                        if {![$master isSequential] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                            puts "check_spares: FAIL $inst_name/$pin drives [$net getName]"
                            incr faults
                        }
                        continue
                    }
                    if {![$iterm isInputSignal]} continue
                    if {[$master isSequential] && $pin in {CLK SCD SCE}} continue
                    set tied 0
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal] && [string match "spare_${group}_tie*" [[$other getInst] getName]]} {
                                set tied 1
                            }
                        }
                    }
                    if {!$tied} {
                        puts "check_spares: FAIL $inst_name/$pin is not on a tie cell of its group"
                        incr faults
                    }
                }
            }
        }
        set ties 0
        foreach inst [$block getInsts] {
            if {[string match "spare_${group}_tie*" [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr ties
            }
        }
        puts [format "%-12s %6d %5d %5d %10.1f" $group $cells $ties $taken $area]
        incr total_cells $cells
        incr total_ties $ties
        set total_area [expr {$total_area + $area}]
    }
    puts [format "%-12s %6d %5d %5s %10.1f" total $total_cells $total_ties "" $total_area]
    puts "check_spares: $faults faults"
    return $faults
}
