# ==============================================================================
# check_sdc.tcl : constraints that stand alone, without Tcl
# ==============================================================================

# A written SDC must read in any timer without the project's scripts: no
# command of Tcl's own, no variable and no command substitution other than an
# object query. Braced words are literal, so a '$' in a braced register name
# is allowed.
set tcl_commands {
    source set unset proc if elseif else for foreach while switch expr eval
    namespace package uplevel upvar global variable array incr append lappend
    info puts exec open file catch return rename interp after
}
set queries {get_* current_design}

set misses 0
proc miss {line text} {
    puts "FAIL $::sdc line $line: $text"
    incr ::misses
}

proc is_query {name} {
    foreach pattern $::queries {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Command scanner
# ------------------------------------------------------------------------------
# Follows Tcl's quoting rules: braces quote only at the start of a word and
# nest, a backslash takes the next character, and '[' opens a command.
proc check_command {text line} {
    set length [string length $text]
    set braces 0
    set quoted 0
    set brackets 0
    set word_start 1
    set command_start 1
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\n" && $braces == 0} {
            incr line
        }
        if {$char eq "\\"} {
            if {[string index $text [expr {$index + 1}]] eq "\n"} {
                incr line
            }
            incr index
            set word_start 0
            set command_start 0
            continue
        }
        if {$braces > 0} {
            switch -- $char {
                "\{" { incr braces }
                "\}" { incr braces -1 }
                "\n" { incr line }
            }
            continue
        }
        if {$char eq "\{" && $word_start && !$quoted} {
            incr braces
            set word_start 0
            set command_start 0
            continue
        }
        if {$char eq "\"" && ($word_start || $quoted)} {
            set quoted [expr {!$quoted}]
            set word_start 0
            set command_start 0
            continue
        }
        if {$char eq "\$"} {
            regexp -start $index {\A\$[\w:]*} $text name
            miss $line "variable reference $name"
            set word_start 0
            set command_start 0
            continue
        }
        if {$char eq "\["} {
            incr brackets
            set word_start 1
            set command_start 1
            continue
        }
        if {$char eq "\]" && $brackets > 0} {
            incr brackets -1
            set word_start 0
            set command_start 0
            continue
        }
        if {!$quoted && ($char eq ";" || $char eq "\n")} {
            set word_start 1
            set command_start 1
            continue
        }
        if {!$quoted && [string is space $char]} {
            set word_start 1
            continue
        }
        if {$command_start && $brackets == 0 && $char eq "#"} {
            set end [string first "\n" $text $index]
            set index [expr {$end < 0 ? $length : $end - 1}]
            continue
        }
        if {$command_start} {
            regexp -start $index {\A[^\s;\[\]\"\{\}\\]+} $text name
            if {$brackets > 0 && ![is_query $name]} {
                miss $line "command substitution \[$name\]"
            } elseif {$brackets == 0 && $name in $::tcl_commands} {
                miss $line "Tcl command $name"
            }
            if {$brackets == 0} {
                incr ::command_count
                if {$name eq "create_clock"} {
                    incr ::clock_count
                }
            }
        }
        set word_start 0
        set command_start 0
    }
    if {$braces > 0 || $quoted || $brackets > 0} {
        miss $line "unbalanced braces, quotes or brackets"
    }
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
set command_count 0
set clock_count 0
foreach sdc $argv {
    if {![file readable $sdc]} {
        puts "check_sdc: $sdc FAIL, no such file"
        incr misses
        continue
    }
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel

    set misses_before $misses
    set command ""
    set number 0
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
        }
        append command $line "\n"
        regexp {(\\*)$} $line -> escapes
        if {[string length $escapes] % 2 == 1 || ![info complete $command]} continue
        check_command $command $first
        set command ""
    }
    if {$command ne ""} {
        miss $first "command not closed at the end of the file"
    }
    if {$clock_count == 0} {
        miss $number "no create_clock"
    }
    if {$misses == $misses_before} {
        puts "check_sdc: $sdc stands alone, $command_count commands, $clock_count clocks"
    } else {
        puts "check_sdc: $sdc FAIL, [expr {$misses - $misses_before}] misses"
    }
    set command_count 0
    set clock_count 0
}

if {[llength $argv] == 0} {
    puts "check_sdc: FAIL, no file given"
    exit 1
}
if {$misses > 0} {
    exit 1
}
