set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
set driving_cell $::env(HANDOFF_DRIVING_CELL)
set corners {slow typical fast}
set source_file constraints/$mode.sdc

# reference arrivals by corner
# They are read in the functional mode, and the shift mode takes them too. The tree is the same in both, and in
# shift mode OpenSTA passes no edge through a clock gate whose SE is held high, which would leave the gated
# registers out of the reference.
foreach corner $corners {
    set handle [open $::env(HANDOFF_WORK)/arrivals_$corner.tcl]
    set text [regsub -all -line {^#.*$} [read $handle] {}]
    close $handle
    set arrivals($corner) $text
    foreach clock {clk_core clk_axi clk_transit} {
        if {![dict exists $text $clock late] || ![dict exists $text $clock early]} {
            error "no arrivals of $clock at $corner"
        }
    }
}

# The project SDC is read in an interpreter of its own, in which every SDC command is recorded with its file and
# line instead of being run. Plain Tcl (set, foreach, lappend) runs as usual, so loops and variables come out
# resolved. Object queries come back as marked text, to be written out unchanged.
set records {}
proc record {file line command} {
    lappend ::records [list [file normalize $file] $line $command]
}
set reader [interp create]
$reader alias record record
$reader eval {
    rename unknown {}
    rename source tcl_source

    proc unknown {name args} {
        # a bus bit, such as scan_in[$chain]
        if {[string is integer -strict $name] && [llength $args] == 0} {
            return "\[$name\]"
        }
        if {[regexp {^(get_|all_)} $name] || $name eq "current_design"} {
            return "\x01[list $name {*}$args]\x01"
        }
        set frame [info frame -1]
        if {![dict exists $frame file]} {
            error "$name is not called from a constraints file"
        }
        record [dict get $frame file] [dict get $frame line] [list $name {*}$args]
        return ""
    }

    # Files of the installed tools are left out. The one procedure that the project SDC takes from them,
    # at_mean_arrival, is replaced by a marker below.
    proc source {path} {
        if {[file pathtype $path] eq "absolute"} {
            return
        }
        uplevel #0 [list tcl_source $path]
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock -at_mean_arrival]
    }
}
$reader eval [list source $source_file]
interp delete $reader
if {![llength $records]} {
    error "no SDC command read from $source_file"
}

# text of a recorded command
proc word {text} {
    if {[regexp {^\x01(.*)\x01$} $text -> query]} {
        return "\[$query\]"
    }
    if {[string first "\x01" $text] >= 0} {
        error "an object query inside a list is not written out: $text"
    }
    if {$text eq "-at_mean_arrival"} {
        error "only port delays can count from the mean arrival"
    }
    return [list $text]
}

proc command_text {command} {
    set words {}
    foreach element $command {
        lappend words [word $element]
    }
    return [join $words " "]
}

# A port delay that counts from the mean arrival becomes one line a side. Each is the budget plus the arrival of
# the clock at the reference register for an input, or the budget less that arrival for an output, late for -max
# and early for -min, at the corner that sdc_corner names.
proc port_delay_lines {command} {
    set name [lindex $command 0]
    set clock ""
    set sides {}
    set positional {}
    set counted 0
    set arguments [lrange $command 1 end]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        switch -- $argument {
            -clock { set clock [lindex $arguments [incr i]] }
            -max - -min { lappend sides $argument }
            -at_mean_arrival { set counted 1 }
            default {
                if {[string match -* $argument]} {
                    error "$name: $argument is not written out"
                }
                lappend positional $argument
            }
        }
    }
    if {!$counted} {
        return [list [command_text $command]]
    }
    lassign $positional budget objects
    if {[llength $positional] != 2 || ![string is double -strict $budget]} {
        error "$name: expected a delay and its ports in [command_text $command]"
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    set lines {}
    foreach side $sides {
        set values {}
        foreach corner $::corners {
            set arrival [dict get $::arrivals($corner) $clock [expr {$side eq "-max" ? "late" : "early"}]]
            lappend values $corner [format %.1f [expr {$budget + $sign * $arrival}]]
        }
        lappend lines "$name -clock $clock $side \[dict get {$values} \$::sdc_corner\] [word $objects]"
    }
    return $lines
}

# comment lines of a file, by line number
proc comments {file} {
    if {![info exists ::comment_lines($file)]} {
        set handle [open $file]
        set number 0
        set found {}
        foreach line [split [read $handle] "\n"] {
            incr number
            if {[regexp {^\s*#} $line]} {
                dict set found $number [string trim $line]
            }
        }
        close $handle
        set ::comment_lines($file) $found
        set ::written_to($file) 0
    }
    return $::comment_lines($file)
}

# The comments of each file come out in their order, each ahead of the first command below it.
proc comments_before {file line} {
    set lines {}
    dict for {number text} [comments $file] {
        if {$number > $::written_to($file) && $number < $line} {
            if {$number > 1 && ![dict exists [comments $file] [expr {$number - 1}]]} {
                lappend lines ""
            }
            lappend lines $text
        }
    }
    set ::written_to($file) [expr {max($::written_to($file), $line)}]
    return $lines
}

set body {}
set left_out 0
set propagated 0
foreach entry $records {
    lassign $entry file line command
    set name [lindex $command 0]
    if {$name eq "set_driving_cell" && !$driving_cell} {
        incr left_out
        continue
    }
    if {$name ne "create_clock" && !$propagated} {
        lappend body "" "# the clock tree is built" "set_propagated_clock \[all_clocks\]"
        set propagated 1
    }
    lappend body {*}[comments_before $file $line]
    if {$name in {set_input_delay set_output_delay}} {
        lappend body {*}[port_delay_lines $command]
    } else {
        lappend body [command_text $command]
    }
}
if {!$driving_cell && $left_out == 0} {
    error "$source_file sets no driving cell to leave out"
}

set handle [open $output w]
puts $handle "# generated by flow/handoff/write_sdc.tcl from $source_file and the final clock tree; do not edit"
if {$driving_cell} {
    puts $handle "# $mode mode of daqing_prs, standing alone: it sources no other file"
} else {
    puts $handle "# $mode mode of daqing_prs for the timing views, without set_driving_cell"
}
puts $handle "# times in ps, capacitances in fF"
puts $handle ""
puts $handle "# The port budgets count from the clock's arrival at a reference register of the final tree, which"
puts $handle "# differs by corner. Each port delay is resolved for every corner: the budget plus that arrival for an"
puts $handle "# input and less it for an output, late for -max and early for -min. Set sdc_corner to slow, typical or"
puts $handle "# fast before reading this file."
if {$mode ne "func"} {
    puts $handle "# The arrivals are those of the functional mode, on the same clock tree."
}
puts $handle "if {!\[info exists ::sdc_corner\] || \$::sdc_corner ni {$corners}} {"
puts $handle "    error \"daqing_prs $mode SDC: set sdc_corner to slow, typical or fast\""
puts $handle "}"
puts $handle ""
puts $handle [string trim [join $body "\n"]]
close $handle
puts "$output: [llength $records] commands from $source_file"
